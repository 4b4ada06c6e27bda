#!/usr/bin/env python3
# Current density check of the supply grid and the clock nets

import argparse
import csv
import math
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

SOURCE = "SG13G2 Process Specification, section 2.15 (Maximum Current Densities)"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Contact", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LEF_NAMES = {"Contact": "Cont"}
GRID_NM = 10000
FAILURES_SHOWN = 20


class Stop(Exception):
    """The check can't run."""


def say(text):
    print(f"current density: {text}", flush=True)


# Read the specification's text, converting the PDF with pdftotext
def specification_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Stop(f"{path} is missing")
    if path.suffix.lower() != ".pdf":
        return path.read_text(errors="replace")
    try:
        result = subprocess.run(["pdftotext", "-layout", str(path), "-"],
                                capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        raise Stop("pdftotext is missing (Debian package poppler-utils)")
    if result.returncode != 0:
        raise Stop(f"pdftotext failed on {path}: {result.stderr.strip()}")
    return result.stdout


NUMBER = r"([0-9]+(?:\.[0-9]+)?)"
MICRON = r"\s*[µμu]m"
ROW = re.compile(r"^\s*(" + "|".join(METALS + CUTS) + r")\s+([IJ]MAX\w+)\s+(mA(?:/[µμu]m|/Cnt|/Via)?)\s+"
                 + NUMBER + r"\s+A\.v\b(.*)$")
RANGE = re.compile(r"^\s*w\s*=\s*" + NUMBER + r"\s*(?:\.\.\.|…)\s*" + NUMBER + MICRON + r"\s*$")
ABOVE = re.compile(r"^\s*w\s*>\s*" + NUMBER + MICRON + r"\s*$")


# Read the table of section 2.15
# Every row of a layer must be understood, every layer must be there, and the
# lifetime and temperature line must stand under the heading.
def specification_limits(text):
    heading = re.search(r"^\s*2\.15\s+Maximum Current Densities\s*$", text, re.M)
    if not heading:
        raise Stop(f"no heading '2.15 Maximum Current Densities' in the text of the {SOURCE.split(',')[0]}")
    end = re.search(r"^\s*2\.16\s", text[heading.end():], re.M)
    section = text[heading.end():heading.end() + end.start()] if end else text[heading.end():]
    conditions = re.search(r"\(\s*(\d+)\s*years\s*@\s*(\d+)\s*°?\s*C\s*\)", section)
    if not conditions:
        raise Stop(f"no lifetime and temperature under {SOURCE}")
    rows = defaultdict(list)
    layer_start = re.compile(r"^\s*(" + "|".join(METALS + CUTS) + r")\b")
    for line in section.splitlines():
        if not layer_start.match(line):
            continue
        match = ROW.match(line)
        if not match:
            raise Stop(f"row not understood in {SOURCE}: {line.strip()}")
        layer, name, unit, value, comment = match.groups()
        rule = {"name": name, "value": float(value), "low": None, "high": None}
        unit = unit.replace("μ", "µ").replace("/um", "/µm")
        comment = comment.strip()
        if unit == "mA":
            width = RANGE.match(comment)
            if not width:
                raise Stop(f"no width range in {SOURCE} row {line.strip()}")
            rule.update(kind="current", low=float(width.group(1)), high=float(width.group(2)))
        elif unit == "mA/µm":
            width = ABOVE.match(comment) if comment else None
            if comment and not width:
                raise Stop(f"width condition not understood in {SOURCE} row {line.strip()}")
            rule.update(kind="density", low=float(width.group(1)) if width else None)
        else:
            if comment:
                raise Stop(f"condition not understood in {SOURCE} row {line.strip()}")
            rule.update(kind="cut")
        if (layer in CUTS) != (rule["kind"] == "cut"):
            raise Stop(f"unit {unit} doesn't suit {layer} in {SOURCE}")
        rows[layer].append(rule)
    missing = [layer for layer in METALS + CUTS if layer not in rows]
    if missing:
        raise Stop(f"no row for {', '.join(missing)} in {SOURCE}")
    for layer in METALS:
        if sum(rule["kind"] == "density" for rule in rows[layer]) != 1:
            raise Stop(f"{layer} needs exactly one mA/um row in {SOURCE}")
    return dict(rows), f"{conditions.group(1)} years at {conditions.group(2)} °C"


# Read DCCURRENTDENSITY AVERAGE of each layer of the kit's technology LEF
def lef_limits(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Stop(f"{path} is missing")
    figures = {}
    layer = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.split("#")[0].strip()
        start = re.match(r"^LAYER\s+(\S+)$", line)
        if start:
            layer = start.group(1)
            continue
        if layer and line == f"END {layer}":
            layer = None
            continue
        if layer and line.startswith("DCCURRENTDENSITY"):
            value = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+" + NUMBER + r"\s*;$", line)
            if not value:
                raise Stop(f"DCCURRENTDENSITY of {layer} not understood in {path}: {line}")
            figures[layer] = float(value.group(1))
    if not figures:
        raise Stop(f"no DCCURRENTDENSITY in {path}")
    return figures


# Hold the two sources against each other
# The LEF gives a metal's figure per micron of width and a cut layer's figure
# per via, as the table does, and has nothing for the narrow-wire rows or the
# contact.
def compare_sources(rows, lef):
    differences = []
    for layer in METALS + CUTS:
        name = LEF_NAMES.get(layer, layer)
        figure = [rule["value"] for rule in rows[layer] if rule["kind"] in ("density", "cut")][0]
        if name not in lef:
            if layer != "Contact":
                differences.append(f"{layer}: {figure} in the table, none in the technology LEF")
            continue
        if abs(lef[name] - figure) > 1e-9:
            differences.append(f"{layer}: {figure} in the table, {lef[name]} in the technology LEF")
    known = {LEF_NAMES.get(layer, layer) for layer in METALS + CUTS}
    for name in sorted(set(lef) - known):
        differences.append(f"{name}: {lef[name]} in the technology LEF, no row in the table")
    return differences


class Limits:
    def __init__(self, rows, conditions):
        self.rows = rows
        self.conditions = conditions

    # Return the limit in mA of a wire of the given width in um, or None
    def wire(self, layer, width):
        rules = self.rows.get(layer)
        if rules is None or layer not in METALS:
            raise Stop(f"{layer} is no metal layer of {SOURCE}")
        for rule in rules:
            if rule["kind"] == "current" and rule["low"] - 1e-9 <= width <= rule["high"] + 1e-9:
                return rule["value"]
        for rule in rules:
            if rule["kind"] == "density" and (rule["low"] is None or width > rule["low"]):
                return rule["value"] * width
        return None

    # Return the limit in mA of a via array
    def via(self, layer, cuts):
        rules = self.rows.get(layer)
        if rules is None or layer not in CUTS:
            raise Stop(f"{layer} is no cut layer of {SOURCE}")
        return rules[0]["value"] * cuts

    def lines(self):
        text = []
        for layer in METALS + CUTS:
            for rule in self.rows[layer]:
                if rule["kind"] == "current":
                    text.append(f"  {layer:<10} {rule['name']:<10} {rule['value']:g} mA for w = {rule['low']:g} to {rule['high']:g} um")
                elif rule["kind"] == "density":
                    above = f" for w > {rule['low']:g} um" if rule["low"] is not None else ""
                    text.append(f"  {layer:<10} {rule['name']:<10} {rule['value']:g} mA/um{above}")
                else:
                    text.append(f"  {layer:<10} {rule['name']:<10} {rule['value']:g} mA per via")
        return text


def read_limits(options, report):
    rows, conditions = specification_limits(specification_text(options.specification))
    limits = Limits(rows, conditions)
    lef = lef_limits(options.technology_lef)
    differences = compare_sources(rows, lef)
    report.append(f"Limits: {SOURCE}, DC average, {conditions} (note A.v of the specification)")
    report.extend(limits.lines())
    if differences:
        for difference in differences:
            say(f"FAIL limits disagree, {difference}")
        raise Stop(f"the technology LEF and {SOURCE} disagree on {len(differences)} layers")
    report.append(f"The technology LEF's DCCURRENTDENSITY AVERAGE figures agree with the table ({len(lef)} layers).")
    say(f"limits read from {SOURCE}, {conditions}, and the technology LEF agrees")
    return limits


# Index boxes on a grid for point and box look-ups
class BoxIndex:
    def __init__(self):
        self.boxes = []
        self.cells = defaultdict(list)

    def add(self, box, item):
        number = len(self.boxes)
        self.boxes.append((box, item))
        for gx in range(box[0] // GRID_NM, box[2] // GRID_NM + 1):
            for gy in range(box[1] // GRID_NM, box[3] // GRID_NM + 1):
                self.cells[gx, gy].append(number)

    def meeting(self, x0, y0, x1, y1):
        found = set()
        for gx in range(x0 // GRID_NM, x1 // GRID_NM + 1):
            for gy in range(y0 // GRID_NM, y1 // GRID_NM + 1):
                for number in self.cells.get((gx, gy), ()):
                    box = self.boxes[number][0]
                    if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0:
                        found.add(number)
        return [self.boxes[number] for number in sorted(found)]


KINDS = {"wire": 0, "pin": 1, "cell": 2}
KIND_NAMES = {("wire", True): "rails", ("wire", False): "straps", ("pin", True): "SRAM pins",
              ("pin", False): "SRAM pins", ("cell", True): "cell pins", ("cell", False): "cell pins"}


def read_shapes(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Stop(f"{path} is missing")
    metal = defaultdict(BoxIndex)
    vias = defaultdict(BoxIndex)
    with path.open() as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["net", "kind", "layer", "bottom", "top", "cuts", "x0", "y0", "x1", "y1"]:
            raise Stop(f"{path} has no shape header")
        for number, row in enumerate(reader, 2):
            try:
                net, kind, layer, bottom, top, cuts = row[:6]
                box = tuple(int(value) for value in row[6:10])
                cuts = int(cuts)
            except ValueError:
                raise Stop(f"{path} line {number} not understood: {','.join(row)}")
            if len(row) != 10 or box[0] > box[2] or box[1] > box[3]:
                raise Stop(f"{path} line {number} not understood: {','.join(row)}")
            if kind == "via":
                vias[net, frozenset((bottom, top))].add(box, {"layer": layer, "cuts": cuts, "current": 0.0, "segments": 0})
            elif kind in KINDS:
                metal[net, layer, kind].add(box, kind)
            else:
                raise Stop(f"{path} line {number} has an unknown kind {kind}")
    return metal, vias


def tenth_nm(text):
    return int(round(float(text) * 1e4))


def best_shape(shapes):
    # Prefer the grid's own wires over pins, and the widest shape of a kind
    return min(shapes, key=lambda shape: (KINDS[shape[1]], -min(shape[0][2] - shape[0][0], shape[0][3] - shape[0][1])))


def width_um(box):
    return min(box[2] - box[0], box[3] - box[1]) / 1000.0


# Judge the supply grid against the drop analysis's segment currents
# A wire segment takes the smaller side of the shape that holds both of its
# nodes (the rail, strap or pin), which is never more than the width the
# current crosses. A via segment joins the nodes that the solver puts on the
# two metals nearest the via, so it is matched to the via array whose cut area
# meets the rectangle between its two nodes.
def check_supply(options):
    report = []
    limits = read_limits(options, report)
    say(f"reading {options.shapes}")
    metal, vias = read_shapes(options.shapes)
    nets = sorted({key[0] for key in metal} | {key[0] for key in vias})
    currents = dict(item.split("=", 1) for item in options.current)
    for net in nets:
        if net not in currents:
            raise Stop(f"no segment currents given for {net}")
    worst = {}
    counts = defaultdict(int)
    failures = []
    ambiguous = 0
    for net, path in sorted(currents.items()):
        if net not in nets:
            raise Stop(f"no shapes of {net} in {options.shapes}")
        path = pathlib.Path(path)
        if not path.is_file():
            raise Stop(f"{path} is missing")
        say(f"reading {path} for {net}")
        rows = 0
        with path.open() as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or not header[0].startswith("Node0 Layer") or header[6] != "Current":
                raise Stop(f"{path} has no segment current header")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (tenth_nm(row[index]) for index in (1, 2, 4, 5))
                    current = abs(float(row[6])) * 1e3
                except (ValueError, IndexError):
                    raise Stop(f"{path} line {number} not understood: {','.join(row)}")
                if len(row) != 7:
                    raise Stop(f"{path} line {number} not understood: {','.join(row)}")
                rows += 1
                place = f"({row[1]}, {row[2]})-({row[4]}, {row[5]})"
                box = (min(x0, x1) // 10, min(y0, y1) // 10, -(-max(x0, x1) // 10), -(-max(y0, y1) // 10))
                if layer0 == layer1:
                    # Look for a shape that holds both nodes, the grid's own wires first
                    # A node at a fraction of a nanometre is looked up with both neighbours.
                    first, second, both = [], [], []
                    for kind in KINDS:
                        index = metal.get((net, layer0, kind))
                        if index is None:
                            continue
                        ends = [index.meeting(x // 10, y // 10, -(-x // 10), -(-y // 10)) for x, y in ((x0, y0), (x1, y1))]
                        both = [shape for shape in ends[0] if shape in ends[1]]
                        if both:
                            break
                        first += ends[0]
                        second += ends[1]
                    if both:
                        shape = best_shape(both)
                        width = width_um(shape[0])
                        kind = shape[1]
                    elif first and second:
                        shapes = [best_shape(first), best_shape(second)]
                        width = min(width_um(shape[0]) for shape in shapes)
                        kind = max((shape[1] for shape in shapes), key=KINDS.get)
                    else:
                        failures.append(f"no {layer0} shape of {net} under segment {place}")
                        continue
                    category = f"{layer0} {KIND_NAMES[kind, layer0 == 'Metal1']}"
                    limit = limits.wire(layer0, width)
                    if limit is None:
                        failures.append(f"{category} segment {place} on {net} is {width:.3f} um wide, below every row of {SOURCE}")
                        continue
                    ratio = current / limit
                    counts[category] += 1
                    if ratio > 1:
                        failures.append(f"{category} segment {place} on {net} carries {current:.4f} mA, limit {limit:.4f} mA "
                                        f"at {width:.3f} um, ratio {ratio:.3f}")
                    if category not in worst or ratio > worst[category][0]:
                        worst[category] = (ratio, current, limit, f"{width:.3f} um wide",
                                           ((x0 + x1) / 2e4, (y0 + y1) / 2e4), net)
                else:
                    index = vias.get((net, frozenset((layer0, layer1))))
                    found = index.meeting(*box) if index else []
                    if not found:
                        failures.append(f"no via array of {net} between {layer0} and {layer1} at segment {place}")
                        continue
                    if len(found) > 1:
                        ambiguous += 1
                    array = min(found, key=lambda shape: shape[1]["cuts"])
                    array[1]["current"] += current
                    array[1]["segments"] += 1
        if rows == 0:
            raise Stop(f"{path} has no segments")
        say(f"{net}: {rows} segments read")

    # Judge every via array that carries a segment
    # Cuts of one array are taken to share its current evenly.
    unused = defaultdict(int)
    shared = 0
    for (net, _), index in sorted(vias.items(), key=lambda item: (item[0][0], sorted(item[0][1]))):
        for box, array in index.boxes:
            category = array["layer"]
            if array["segments"] == 0:
                unused[category] += 1
                continue
            if array["segments"] > 1:
                shared += 1
            limit = limits.via(category, array["cuts"])
            ratio = array["current"] / limit
            counts[category] += 1
            centre = ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)
            if ratio > 1:
                failures.append(f"{category} array of {array['cuts']} cuts at ({centre[0]:.3f}, {centre[1]:.3f}) on {net} "
                                f"carries {array['current']:.4f} mA, limit {limit:.4f} mA, ratio {ratio:.3f}")
            if category not in worst or ratio > worst[category][0]:
                worst[category] = (ratio, array["current"], limit, f"{array['cuts']} cuts", centre, net)

    # Report the worst of each layer
    report.append("")
    report.append("Supply segments from the drop analysis, matched to the layout's shapes. A wire segment is judged at")
    report.append("the smaller side of the shape that holds its nodes. A via segment is matched to the via array whose")
    report.append("cut area meets the rectangle between its two nodes, and the array's cuts share its current evenly.")
    report.append("")
    report.append(f"{'layer':<22} {'judged':>8} {'worst':>7} {'current mA':>11} {'limit mA':>9} {'size':>14}  place (um), net")
    order = [layer for layer in METALS + CUTS]
    for category in sorted(worst, key=lambda name: (order.index(name.split()[0]), name)):
        ratio, current, limit, size, centre, net = worst[category]
        report.append(f"{category:<22} {counts[category]:>8} {ratio:>7.4f} {current:>11.5f} {limit:>9.4f} {size:>14}  "
                      f"({centre[0]:.3f}, {centre[1]:.3f}) {net}")
    report.append("")
    report.append(f"Via arrays without a segment: {dict(unused) or 'none'}. Segments with more than one array in reach: "
                  f"{ambiguous} (judged on the array with the fewest cuts). Arrays with more than one segment: {shared} "
                  f"(currents added).")
    for category in sorted(worst, key=lambda name: (order.index(name.split()[0]), name)):
        ratio, current, limit, size, centre, net = worst[category]
        say(f"{category}: worst ratio {ratio:.4f}, {current:.5f} mA of {limit:.4f} mA ({size}) "
            f"at ({centre[0]:.3f}, {centre[1]:.3f}) on {net}")
    return finish(report, failures, options.report, "supply")


# Judge the clock nets from their capacitance, supply, period and slew
# Each clock edge moves the charge C V through the net's wires, one way on the
# rising edge and back on the falling edge. All of it is taken through the
# narrowest wire of each layer and the smallest via of each cut layer, which
# bounds every segment of a tree. The average current in each direction is
# C V f. The RMS current takes each edge as a triangular pulse as long as the
# driver's 20-80 % slew, 2 C V / t high, which is shorter and higher than the
# real edge, so I rms = C V sqrt(8 f / (3 t)).
def check_clocks(options):
    report = []
    limits = read_limits(options, report)
    path = pathlib.Path(options.clock_nets)
    if not path.is_file():
        raise Stop(f"{path} is missing")
    say(f"reading {path}")
    columns = ["net", "clock", "period_ns", "corner", "volts", "wire_pf", "pin_pf", "driver", "driver_slew_ns", "loads", "layers"]
    nets = defaultdict(dict)
    with path.open() as stream:
        reader = csv.reader(stream)
        if next(reader, None) != columns:
            raise Stop(f"{path} has no clock net header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise Stop(f"{path} line {number} not understood: {','.join(row)}")
            entry = dict(zip(columns, row))
            try:
                for key in ("period_ns", "volts", "wire_pf", "pin_pf", "driver_slew_ns"):
                    entry[key] = float(entry[key])
                layers = []
                for item in entry["layers"].split():
                    layer, size, count = item.split(":")
                    layers.append((layer, float(size), int(count)))
            except ValueError:
                raise Stop(f"{path} line {number} not understood: {','.join(row)}")
            if min(entry["period_ns"], entry["volts"], entry["driver_slew_ns"]) <= 0 or not layers:
                raise Stop(f"{path} line {number} has no period, supply, slew or wire: {','.join(row)}")
            entry["layers"] = layers
            nets[entry["net"]][entry["corner"]] = entry
    if not nets:
        raise Stop(f"{path} has no clock nets")
    corners = sorted({corner for entries in nets.values() for corner in entries})
    for net, entries in nets.items():
        if sorted(entries) != corners:
            raise Stop(f"clock net {net} lacks the corners {', '.join(sorted(set(corners) - set(entries)))}")

    results = []
    failures = []
    worst_layer = {}
    for net, entries in nets.items():
        for corner, entry in entries.items():
            capacitance = entry["wire_pf"] + entry["pin_pf"]
            charge = capacitance * entry["volts"]
            average = charge / entry["period_ns"]
            rms = charge * math.sqrt(8 / (3 * entry["driver_slew_ns"] * entry["period_ns"]))
            for layer, size, count in entry["layers"]:
                if layer in CUTS:
                    limit = limits.via(layer, int(size))
                    size_text = f"{int(size)} cut"
                else:
                    limit = limits.wire(layer, size)
                    size_text = f"{size:.3f} um"
                if limit is None:
                    failures.append(f"clock net {net} has a {layer} wire {size:.3f} um wide, below every row of {SOURCE}")
                    continue
                result = (rms / limit, average / limit, net, entry["clock"], corner, layer, size_text, limit,
                          capacitance, entry["volts"], entry["driver_slew_ns"], average, rms)
                results.append(result)
                if layer not in worst_layer or result[0] > worst_layer[layer][0]:
                    worst_layer[layer] = result

    # Keep each net's worst layer and corner
    by_net = {}
    for result in results:
        if result[2] not in by_net or result[:2] > by_net[result[2]][:2]:
            by_net[result[2]] = result
    by_net_average = {}
    for result in results:
        if result[2] not in by_net_average or result[1] > by_net_average[result[2]][1]:
            by_net_average[result[2]] = result
    over_rms = sorted((result for result in by_net.values() if result[0] > 1), reverse=True)
    over_average = sorted((result for result in by_net_average.values() if result[1] > 1),
                          key=lambda result: result[1], reverse=True)
    for result in over_average:
        failures.append(f"clock net {result[2]} average {result[11]:.4f} mA each way on {result[5]} ({result[6]}), "
                        f"limit {result[7]:.4f} mA, ratio {result[1]:.3f} at {result[4]}")

    # Report the worst nets
    heading = (f"{'net':<58} {'clock':<8} {'corner':<6} {'C pF':>7} {'V':>5} {'slew ns':>8} {'avg mA':>8} "
               f"{'rms mA':>8} {'peak mA':>8} {'layer':<9} {'size':>9} {'limit mA':>9} {'avg':>6} {'rms':>6}")

    def line(result):
        rms_ratio, average_ratio, net, clock, corner, layer, size, limit, capacitance, volts, slew, average, rms = result
        peak = 2 * capacitance * volts / slew
        return (f"{net:<58} {clock:<8} {corner:<6} {capacitance:>7.4f} {volts:>5.2f} {slew:>8.4f} {average:>8.4f} "
                f"{rms:>8.4f} {peak:>8.2f} {layer:<9} {size:>9} {limit:>9.4f} {average_ratio:>6.3f} {rms_ratio:>6.3f}")

    report.append("")
    report.append(f"{len(nets)} clock nets, corners {', '.join(corners)}. C is the extracted wire capacitance and the")
    report.append("load pins' capacitance. Every edge moves C V through the narrowest wire of each layer and the")
    report.append("smallest via of each cut layer. Average current in each direction C V f, RMS current from a")
    report.append("triangular pulse as long as the driver's 20-80 % slew, C V sqrt(8 f / (3 t)).")
    report.append("The average current is judged against the DC average limit. The specification gives no RMS or")
    report.append("peak limit, so the RMS current is not judged. It is listed against the DC average limit, the only")
    report.append("figure given, which heating limits of metal lines lie above. The pulse is pessimistic too: its peak")
    report.append("2 C V / t (peak mA) can exceed what the driver can deliver, because the far end of a net switches")
    report.append("later than the driver's pin.")
    report.append("")
    report.append(f"Nets over the DC limit by average current: {len(over_average)}")
    report.append(f"Nets whose RMS current lies above the DC average limit, not judged: {len(over_rms)}")
    report.append("")
    report.append("Worst nets by RMS ratio (each net at its worst layer and corner):")
    report.append(heading)
    for result in sorted(by_net.values(), reverse=True)[:options.show]:
        report.append(line(result))
    report.append("")
    report.append("Worst nets by average ratio:")
    report.append(heading)
    for result in sorted(by_net_average.values(), key=lambda result: result[1], reverse=True)[:5]:
        report.append(line(result))
    report.append("")
    report.append("Worst net of each layer:")
    report.append(heading)
    for layer in sorted(worst_layer, key=(METALS + CUTS).index):
        report.append(line(worst_layer[layer]))
    say(f"{len(nets)} clock nets, {len(over_average)} over the DC limit by average current")
    say(f"RMS current not judged, since the specification gives no RMS limit: {len(over_rms)} nets above the DC average limit")
    for result in sorted(by_net.values(), reverse=True)[:3]:
        say(f"worst RMS ratio {result[0]:.3f} (average {result[1]:.3f}) on {result[2]}, {result[5]} {result[6]}, "
            f"{result[8]:.4f} pF at {result[4]}")
    return finish(report, failures, options.report, "clock")


def finish(report, failures, path, check):
    if failures:
        report.append("")
        report.append(f"{len(failures)} failures:")
        report.extend(f"  {failure}" for failure in failures)
    verdict = f"{check} check FAIL, {len(failures)} failures" if failures else f"{check} check PASS"
    report.append("")
    report.append(verdict)
    pathlib.Path(path).write_text("\n".join(report) + "\n")
    for failure in failures[:FAILURES_SHOWN]:
        say(f"FAIL {failure}")
    if len(failures) > FAILURES_SHOWN:
        say(f"{len(failures) - FAILURES_SHOWN} more failures in {path}")
    say(f"{verdict}, report in {path}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Current density check of the supply grid and the clock nets")
    parser.add_argument("check", choices=["supply", "clocks", "limits"])
    parser.add_argument("--specification", required=True, help="the SG13G2 Process Specification (PDF or its text)")
    parser.add_argument("--technology-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--shapes", help="supply shapes written by current_density_shapes.tcl")
    parser.add_argument("--current", action="append", default=[], help="NET=segment current CSV of the drop analysis")
    parser.add_argument("--clock-nets", help="clock net table written by current_density_clocks.tcl")
    parser.add_argument("--show", type=int, default=15, help="worst clock nets to list")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()
    try:
        if options.check == "limits":
            report = []
            read_limits(options, report)
            print("\n".join(report))
            return 0
        if not options.report:
            raise Stop("--report is not given")
        if options.check == "supply":
            if not options.shapes or not options.current:
                raise Stop("the supply check needs --shapes and --current")
            return check_supply(options)
        if not options.clock_nets:
            raise Stop("the clock check needs --clock-nets")
        return check_clocks(options)
    except Stop as stop:
        say(f"FAIL {stop}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
