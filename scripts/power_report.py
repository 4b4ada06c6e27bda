#!/usr/bin/env python3
# Workload power breakdown

import collections
import math
import os
import pathlib
import re
import sys

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DUMP_INSTANCE_COLUMNS = ["instance", "name", "master", "x_um", "y_um", "outputs"]
DUMP_NET_COLUMNS = ["net", "name", "driver", "loads", "wire_um", "wire", "load_ff", "clock"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp_")
SRAM = re.compile(r"^RM_IHPSG13_")

UNITS = ["u_ingest", "u_mapper", "u_apodizer", "u_engine", "u_crossbar", "u_output", "u_fifo"]
STATUS = "status and configuration"
REST = "rest"
CLOCK_TREE = "clock tree"
NO_PIN = "no signal pin"
UNIT_ORDER = UNITS + [STATUS, REST]
RESET_SYNCHRONIZERS = ["u_core_reset_sync", "u_fmt_reset_sync"]

# The configuration registers and the window table's write port of
# stoat_ingest, the status counters that it keeps for the status word, and the
# status word of stoat_output
STATUS_REGISTERS = re.compile(
    r"^u_ingest\.(radius|stage_shift|window_|count_|u_config_gate\.|u_window_gate\.)"
    r"|^u_output\.(status_|loss_q|u_status_gate\.)")

# Causes of the buffers and delay cells outside the clock tree, by the
# instance names that the repair commands and the flow scripts give them
# The slew repair of repair_design splits wires under the prefix wire: every
# run of it that added wire buffers in the flow's logs counted slew and
# capacitance violations and no long wire. The timing-driven global placement
# keeps the buffers of its own repair_design runs under the prefix place, and
# those runs mend slew, capacitance, fanout and long wires together.
CAUSES = [
    ("fanout", r"fanout\d+", "repair_design, fanout limit"),
    ("fanout", r"eco_fanout_\d+", "routed-stage split of nets over the fanout limit"),
    ("fanout", r"eco_fanout_close\d+", "split of nets that the last antenna repair took over the limit"),
    ("fanout", r"scan_enable_buffer_\d+_\d+", "scan enable tree of the scan stage"),
    ("slew/capacitance", r"wire\d+", "repair_design, wire split for slew"),
    ("slew/capacitance", r"load_slew\d+", "repair_design, load slew"),
    ("slew/capacitance", r"max_cap\d+", "repair_design, capacitance"),
    ("long wire", r"max_length\d+", "repair_design, wire length"),
    ("placement repair", r"place\d+", "repair_design inside timing-driven global placement"),
    ("hold", r"hold\d+", "repair_timing -hold"),
    ("setup", r"rebuffer\d+", "repair_timing -setup, rebuffering"),
    ("setup", r"split\d+", "repair_timing -setup, load split"),
    ("ports", r"input\d+", "buffer_ports, inputs"),
    ("ports", r"output\d+", "buffer_ports, outputs"),
    ("ports", r"scan_in_\d+_buffer", "scan input port buffers"),
    ("ports", r"scan_out_\d+_buffer", "scan output port buffers"),
    ("late-stage repair", r"eco_repeater_\d+", "repeaters on detoured routed nets"),
    ("late-stage repair", r"eco_driver_\d+", "buffers beside weak drivers of detoured nets"),
    ("functional ECO", r"eco[12]_.+", "cells of a functional ECO script"),
]
CAUSE_ORDER = ["fanout", "slew/capacitance", "long wire", "placement repair", "hold", "setup", "ports",
               "late-stage repair", "functional ECO"]


class Stop(Exception):
    """The report can't be made."""


def say(text):
    print(f"power report: {text}", flush=True)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def short(master):
    return master.removeprefix("sg13g2_")


def masters_text(masters):
    return " ".join(f"{short(master)}:{count}" for master, count in sorted(masters.items()))


def same(first, second):
    return math.isclose(first, second, rel_tol=1e-9, abs_tol=1e-15)


def input_path(variable):
    value = os.environ.get(variable, "")
    if not value:
        raise Stop(f"{variable} is not set")
    path = pathlib.Path(value)
    if not path.is_file():
        raise Stop(f"{path} ({variable}) is missing")
    return path


# Read the sign-off's per-instance power
def read_power(path):
    power = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in INSTANCE_COLUMNS if column not in header]
        if missing:
            raise Stop(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in INSTANCE_COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Stop(f"{path} line {number} not understood: {line.strip()}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[position]) for position in index[2:])
            except ValueError:
                raise Stop(f"{path} line {number} not understood: {line.strip()}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Stop(f"{path} line {number} not understood: {line.strip()}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Stop(f"{path} line {number}: total_w is not the sum of its parts")
            if name in power:
                raise Stop(f"{path} names {name} twice")
            power[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not power:
        raise Stop(f"{path} has no instance")
    return power


# Read the workload activity script
# Every line sets one pin or port, except the block at its end that applies
# the settings, which is recognised and skipped.
def read_activity(path):
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Stop(f"{path} line {number} not understood: {line}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Stop(f"{path} line {number} has a rate or duty out of range: {line}")
            activity[name] = (rate, duty)
            continue
        rest = "\n".join(lines[number - 1:])
        if line.startswith("foreach ") and "::so::activity($name)" in rest and closes_at_end(rest):
            break
        raise Stop(f"{path} line {number} not understood: {line}")
    if not activity:
        raise Stop(f"{path} sets no activity")
    return activity


def closes_at_end(text):
    depth = 0
    for character in text:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0 and text.rstrip().endswith("}")


# Read the netlist dump of the layout
def read_dump(path):
    instances = {}
    nets = {}
    with path.open() as stream:
        for expected in (DUMP_INSTANCE_COLUMNS, DUMP_NET_COLUMNS):
            header = stream.readline().rstrip("\n").split("\t")
            missing = [column for column in expected if column not in header]
            if missing or header != expected:
                raise Stop(f"{path} has no {expected[0]} header with {', '.join(missing or expected)}")
        for number, line in enumerate(stream, 3):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "instance" and len(fields) == len(DUMP_INSTANCE_COLUMNS):
                    name = fields[1]
                    if name in instances:
                        raise Stop(f"{path} names instance {name} twice")
                    instances[name] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                                       "outputs": [] if fields[5] == "-" else fields[5].split(" ")}
                    continue
                if fields[0] == "net" and len(fields) == len(DUMP_NET_COLUMNS) and fields[5] in ("routed", "estimated") \
                        and fields[7] in ("0", "1"):
                    name = fields[1]
                    if name in nets:
                        raise Stop(f"{path} names net {name} twice")
                    nets[name] = {"drivers": [] if fields[2] == "-" else fields[2].split(" "),
                                  "loads": [] if fields[3] == "-" else fields[3].split(" "),
                                  "wire": float(fields[4]), "source": fields[5], "load": float(fields[6]),
                                  "clock": fields[7] == "1"}
                    continue
            except ValueError:
                pass
            raise Stop(f"{path} line {number} not understood: {line.strip()}")
    if not instances or not nets:
        raise Stop(f"{path} has no instances or no nets")
    inputs = collections.defaultdict(list)
    for name, net in nets.items():
        for load in net["loads"]:
            if load.startswith("port:"):
                continue
            inst, _, pin = load.rpartition("/")
            if inst not in instances:
                raise Stop(f"{path}: net {name} reaches {load}, an instance that the dump does not list")
            inputs[inst].append((pin, name))
    for name, inst in instances.items():
        for output in inst["outputs"]:
            if output not in nets:
                raise Stop(f"{path}: {name} drives {output}, a net that the dump does not list")
    return instances, nets, inputs


def match_layout(power, instances):
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise Stop(f"the power table and the layout disagree: {len(missing)} instances of the layout have no "
                   f"power ({', '.join(missing[:3])}), {len(extra)} powered instances are not in the layout "
                   f"({', '.join(extra[:3])})")
    for name, row in power.items():
        if row["cell"] != instances[name]["master"]:
            raise Stop(f"{name} is {row['cell']} in the power table and {instances[name]['master']} in the layout")


def pin_activity(activity, name):
    if name not in activity:
        raise Stop(f"the activity has no entry for {name}")
    return activity[name]


# Walk a clock network from a net down to its sinks
# Buffers, inverters and delay cells are the tree. A clock gate, a register
# clock pin and an SRAM clock pin end a branch, and any other load (an
# antenna diode, a port) is counted as another load. Level 0 is the start net, level n the cells whose input lies
# on level n-1.
def walk(start_net, first_cells, instances, nets, visited):
    levels = []
    gates = []
    registers = []
    srams = []
    other = []
    cells = first_cells
    frontier = [start_net]
    while frontier:
        sinks = collections.Counter()
        next_cells = []
        for net_name in frontier:
            for load in nets[net_name]["loads"]:
                if load.startswith("port:"):
                    other.append(load)
                    sinks["other"] += 1
                    continue
                inst, _, pin = load.rpartition("/")
                master = instances[inst]["master"]
                if GATE.match(master) and pin == "CLK":
                    gates.append(inst)
                    sinks["gates"] += 1
                elif SRAM.match(master) and pin == "A_CLK":
                    srams.append(inst)
                    sinks["srams"] += 1
                elif REPEATER.match(master) and not GATE.match(master):
                    if inst in visited:
                        raise Stop(f"the clock network reaches {inst} twice")
                    visited.add(inst)
                    next_cells.append(inst)
                elif pin == "CLK":
                    registers.append(inst)
                    sinks["registers"] += 1
                else:
                    other.append(load)
                    sinks["other"] += 1
        levels.append({"cells": cells, "nets": frontier, "sinks": sinks})
        cells = next_cells
        frontier = [output for cell in next_cells for output in instances[cell]["outputs"]]
        if next_cells and not frontier:
            levels.append({"cells": next_cells, "nets": [], "sinks": collections.Counter()})
    return {"levels": levels, "gates": gates, "registers": registers, "srams": srams, "other": other}


def level_rows(walks, power, instances, nets):
    rows = []
    depth = max(len(result["levels"]) for result in walks)
    for level in range(depth):
        cells = [cell for result in walks if level < len(result["levels"]) for cell in result["levels"][level]["cells"]]
        net_names = [net for result in walks if level < len(result["levels"]) for net in result["levels"][level]["nets"]]
        sinks = collections.Counter()
        for result in walks:
            if level < len(result["levels"]):
                sinks.update(result["levels"][level]["sinks"])
        idle = sum(1 for cell in cells if not any(nets[output]["loads"] for output in instances[cell]["outputs"]))
        loads = [nets[net]["load"] for net in net_names]
        wires = [nets[net]["wire"] for net in net_names]
        rows.append({
            "level": level, "cells": cells, "idle": idle,
            "masters": collections.Counter(instances[cell]["master"] for cell in cells),
            "nets": len(net_names), "load_mean": sum(loads) / len(loads) if loads else 0.0,
            "load_max": max(loads, default=0.0), "wire_mean": sum(wires) / len(wires) if wires else 0.0,
            "wire_max": max(wires, default=0.0), "sinks": sinks,
            "power": sum(power[cell]["total"] for cell in cells)})
    return rows


def level_table(rows, first_label):
    lines = [f"  {'level':<6}{'cells':>6}{'idle':>6}{'nets':>6}{'load fF':>15}{'wire um':>17}"
             f"{'gates':>7}{'regs':>7}{'SRAMs':>7}{'other':>6}{'mW':>9}  masters"]
    for row in rows:
        label = first_label if row["level"] == 0 else str(row["level"])
        sinks = row["sinks"]
        lines.append(f"  {label:<6}{len(row['cells']):>6}{row['idle']:>6}{row['nets']:>6}"
                     f"{row['load_mean']:>8.1f}/{row['load_max']:<6.1f}{row['wire_mean']:>9.1f}/{row['wire_max']:<7.1f}"
                     f"{sinks['gates']:>7}{sinks['registers']:>7}{sinks['srams']:>7}{sinks['other']:>6}"
                     f"{milliwatts(row['power']):>9}  {masters_text(row['masters']) or '-'}")
    return lines


# Give every cell a unit
# A cell whose name carries a unit takes it. Synthesized and flow-inserted
# cells take the unit that most of the pins they drive belong to, loads
# before drivers, and a cell that drives no pin with a unit takes the unit
# that most of its drivers have. A cell without an output, such as an
# antenna diode, counts the other loads of its net as its loads.
def assign_units(instances, nets, inputs, clock_cells):
    units = {}
    named = set()
    for name in instances:
        if name in clock_cells:
            units[name] = CLOCK_TREE
            continue
        top = name.split(".")[0] if "." in name else ""
        if STATUS_REGISTERS.match(name):
            units[name] = STATUS
        elif top in UNITS:
            units[name] = top
        elif top in RESET_SYNCHRONIZERS:
            units[name] = REST
        else:
            continue
        named.add(name)

    def loads_of(name):
        result = []
        inst = instances[name]
        pins = [load for output in inst["outputs"] for load in nets[output]["loads"]]
        if not inst["outputs"]:
            pins = [load for _, net in inputs.get(name, []) for load in nets[net]["loads"]
                    if load.rpartition("/")[0] != name]
        for load in pins:
            if not load.startswith("port:"):
                result.append(load.rpartition("/")[0])
        return result

    def drivers_of(name):
        result = []
        for _, net in inputs.get(name, []):
            for driver in nets[net]["drivers"]:
                if not driver.startswith("port:"):
                    result.append(driver.rpartition("/")[0])
        return result

    def majority(cells):
        votes = collections.Counter(units[cell] for cell in cells if units.get(cell) in UNIT_ORDER)
        if not votes:
            return None
        best = max(votes.values())
        return next(unit for unit in UNIT_ORDER if votes[unit] == best)

    # Order the open cells so that loads come before their drivers
    open_cells = [name for name in instances if name not in units and instances[name]["master"] and
                  (instances[name]["outputs"] or inputs.get(name))]
    order = []
    state = {}
    for root in open_cells:
        if root in state:
            continue
        stack = [(root, iter(loads_of(root)))]
        state[root] = 1
        while stack:
            cell, pending = stack[-1]
            for load in pending:
                if load not in units and load not in state:
                    state[load] = 1
                    stack.append((load, iter(loads_of(load))))
                    break
            else:
                stack.pop()
                order.append(cell)
    by_loads = 0
    left = []
    for cell in order:
        unit = majority(loads_of(cell))
        if unit:
            units[cell] = unit
            by_loads += 1
        else:
            left.append(cell)
    by_drivers = 0
    for cell in reversed(left):
        unit = majority(drivers_of(cell))
        units[cell] = unit or REST
        by_drivers += unit is not None
    unconnected = 0
    for name in instances:
        if name not in units:
            units[name] = NO_PIN
            unconnected += 1
    say(f"units: {len(named)} cells by name, {by_loads} by their loads, {by_drivers} by their drivers, "
        f"{len(left) - by_drivers} left to the rest, {unconnected} without a signal pin")
    return units, named


def cause_of(name):
    for cause, pattern, origin in CAUSES:
        if re.fullmatch(pattern, name):
            return cause, pattern, origin
    return None


def prefix_of(name):
    return re.sub(r"\d+", "N", name)


def build(power_path, dump_path, activity_path, clock_ports):
    power = read_power(power_path)
    total = sum(row["total"] for row in power.values())
    say(f"{len(power)} instances, {milliwatts(total)} mW in {power_path}")
    instances, nets, inputs = read_dump(dump_path)
    say(f"{len(instances)} instances and {len(nets)} nets in {dump_path}")
    activity = read_activity(activity_path)
    say(f"{len(activity)} activity entries in {activity_path}")
    match_layout(power, instances)

    # Walk each clock from its port, then below each gate
    port_nets = {}
    for name, net in nets.items():
        for driver in net["drivers"]:
            if driver.startswith("port:"):
                port_nets[driver[5:]] = name
    visited = set()
    roots = {}
    gate_walks = {}
    gate_clock = {}
    pending = []
    for port in clock_ports:
        if port not in port_nets:
            raise Stop(f"the layout has no net driven by the clock port {port}")
        roots[port] = walk(port_nets[port], [], instances, nets, visited)
        pending += [(gate, port) for gate in roots[port]["gates"]]
    while pending:
        gate, port = pending.pop(0)
        if gate in gate_walks:
            raise Stop(f"the clock network reaches the gate {gate} twice")
        outputs = instances[gate]["outputs"]
        if len(outputs) != 1:
            raise Stop(f"the clock gate {gate} drives {len(outputs)} nets")
        gate_walks[gate] = walk(outputs[0], [gate], instances, nets, visited)
        gate_clock[gate] = port
        pending += [(inner, port) for inner in gate_walks[gate]["gates"]]
    clock_cells = set(visited)
    walked_nets = {net for result in list(roots.values()) + list(gate_walks.values())
                   for level in result["levels"] for net in level["nets"]}
    flagged = {name for name, net in nets.items() if net["clock"]}
    say(f"clock walk: {len(clock_cells)} tree cells, {len(gate_walks)} gates, {len(walked_nets)} nets")

    # Collect the registers by their clock
    register_gate = {}
    for gate, result in gate_walks.items():
        for register in result["registers"]:
            register_gate[register] = gate
    ungated = {port: result["registers"] for port, result in roots.items()}
    clock_pins = {inst for inst, pins in inputs.items() for pin, _ in pins if pin == "CLK"
                  and not GATE.match(instances[inst]["master"]) and not SRAM.match(instances[inst]["master"])}
    reached = set(register_gate) | {register for registers in ungated.values() for register in registers}
    unreached = sorted(clock_pins - reached)

    units, named = assign_units(instances, nets, inputs, clock_cells)

    report = []
    checks = []

    # Summarize the block
    sram_names = sorted(name for name, inst in instances.items() if SRAM.match(inst["master"]))
    if not sram_names:
        raise Stop("the layout has no SRAM (RM_IHPSG13_*)")
    tree_power = sum(power[cell]["total"] for cell in clock_cells)
    gate_power = sum(power[gate]["total"] for gate in gate_walks)
    register_power = sum(power[name]["total"] for name in clock_pins)
    sram_power = sum(power[name]["total"] for name in sram_names)
    report.append("Summary")
    report.append(f"  workload power                {milliwatts(total):>9} mW  {len(power)} instances")
    report.append(f"  clock tree cells              {milliwatts(tree_power):>9} mW  {len(clock_cells)} cells")
    report.append(f"  clock gates                   {milliwatts(gate_power):>9} mW  {len(gate_walks)} gates")
    report.append(f"  registers                     {milliwatts(register_power):>9} mW  {len(clock_pins)} registers")
    report.append(f"  SRAMs                         {milliwatts(sram_power):>9} mW  {len(sram_names)} SRAMs")
    report.append(f"  clock nets: {len(walked_nets)} walked from the ports, {len(flagged)} marked CLOCK in the layout, "
                  f"{len(flagged - walked_nets)} marked but not walked, {len(walked_nets - flagged)} walked but not marked")
    report.append("")

    # Write the clock tree by level
    report.append("Clock tree by level from each clock port")
    report.append("  Cells are buffers, inverters and delay cells; idle cells drive no pin (dummy loads). Load is the")
    report.append("  typical Liberty pin load of a net, wire its routed length; mean/max over the level's nets. Sinks")
    report.append("  (gates, registers, SRAM clock pins, other loads such as antenna diodes) are those on the level's nets.")
    level_power = 0.0
    for port, result in roots.items():
        rate = pin_activity(activity, port)[0]
        rows = level_rows([result], power, instances, nets)
        port_power = sum(row["power"] for row in rows)
        level_power += port_power
        report.append("")
        report.append(f"  {port}, {rate / 2e6:.3f} MHz on the workload, {milliwatts(port_power)} mW, "
                      f"{len(result['gates'])} gates, {len(result['registers'])} registers and "
                      f"{len(result['srams'])} SRAMs on the ungated tree")
        report.extend(level_table(rows, "port"))
    report.append("")
    report.append("Gated branches by level below the clock gates, summed over the gates")
    report.append("  Level 0 is the gates themselves. Their power is not part of the clock tree, which is the cells below.")
    rows = level_rows(list(gate_walks.values()), power, instances, nets)
    branch_power = sum(row["power"] for row in rows[1:])
    level_power += branch_power
    report.extend(level_table(rows, "gates"))
    report.append(f"  branch cells below the gates: {milliwatts(branch_power)} mW")
    report.append("")

    # Group the tree cells by the first words of their names
    report.append("Clock tree cells by name")
    report.append("  clkbuf and clkload are the tree builder's buffers and dummy loads; the rest are named by the flow scripts.")
    groups = collections.defaultdict(list)
    for cell in clock_cells:
        words = re.match(r"^[a-z]+(?:_[a-z]+)*", cell)
        groups["_".join(words.group(0).split("_")[:2]) if words else prefix_of(cell)].append(cell)
    report.append(f"  {'name':<20}{'cells':>7}{'mW':>9}  masters")
    for group, cells in sorted(groups.items(), key=lambda item: -sum(power[cell]["total"] for cell in item[1])):
        masters = collections.Counter(instances[cell]["master"] for cell in cells)
        report.append(f"  {group + '*':<20}{len(cells):>7}{milliwatts(sum(power[cell]['total'] for cell in cells)):>9}"
                      f"  {masters_text(masters)}")
    report.append("")
    checks.append(("clock tree levels", level_power, tree_power))

    # Write each clock gate
    report.append("Clock gates")
    report.append("  enable: duty of GATE. pulses: GCLK transitions over the clock's, so the fraction of cycles that")
    report.append("  reach the branch. flops+branch: the registers behind the gate and the cells of its branch.")
    report.append(f"  {'gate':<48}{'clock':>9}{'enable':>8}{'pulses':>8}{'flops':>7}{'cells':>7}"
                  f"{'flops mW':>10}{'branch mW':>10}{'gate mW':>9}{'flops+branch':>13}")
    gate_rows = []
    for gate, result in gate_walks.items():
        port = gate_clock[gate]
        clock_rate = pin_activity(activity, port)[0]
        enable = pin_activity(activity, f"{gate}.GATE")[1]
        pulses = pin_activity(activity, f"{gate}.GCLK")[0] / clock_rate if clock_rate else 0.0
        cells = [cell for level in result["levels"][1:] for cell in level["cells"]]
        flop_power = sum(power[register]["total"] for register in result["registers"])
        cell_power = sum(power[cell]["total"] for cell in cells)
        gate_rows.append((flop_power + cell_power, gate, port, enable, pulses, len(result["registers"]), len(cells),
                          flop_power, cell_power))
    gate_rows.sort(key=lambda row: (-row[0], row[1]))
    for both, gate, port, enable, pulses, flops, cells, flop_power, cell_power in gate_rows:
        report.append(f"  {gate:<48}{port:>9}{enable:>8.3f}{pulses:>8.3f}{flops:>7}{cells:>7}"
                      f"{milliwatts(flop_power):>10}{milliwatts(cell_power):>10}"
                      f"{milliwatts(power[gate]['total']):>9}{milliwatts(both):>13}")
    gated_flop_power = sum(row[7] for row in gate_rows)
    report.append(f"  {'all gates':<48}{'':>9}{'':>8}{'':>8}{sum(row[5] for row in gate_rows):>7}"
                  f"{sum(row[6] for row in gate_rows):>7}{milliwatts(gated_flop_power):>10}"
                  f"{milliwatts(sum(row[8] for row in gate_rows)):>10}{milliwatts(gate_power):>9}"
                  f"{milliwatts(sum(row[0] for row in gate_rows)):>13}")
    report.append("")
    checks.append(("gate branches", sum(row[8] for row in gate_rows), branch_power))

    # Count the registers without a gate
    report.append("Registers not behind any gate")
    ungated_power = 0.0
    for port, registers in ungated.items():
        watts = sum(power[register]["total"] for register in registers)
        ungated_power += watts
        report.append(f"  {port:<10}{len(registers):>7} registers{milliwatts(watts):>10} mW")
    unreached_power = sum(power[name]["total"] for name in unreached)
    report.append(f"  {'no clock':<10}{len(unreached):>7} registers{milliwatts(unreached_power):>10} mW"
                  + (f"  (first: {', '.join(unreached[:3])})" if unreached else ""))
    report.append(f"  behind gates{len(register_gate):>5} registers{milliwatts(gated_flop_power):>10} mW")
    report.append("")
    checks.append(("registers", gated_flop_power + ungated_power + unreached_power, register_power))

    # Write the SRAM table
    # A bank is written only when enabled (stoat_crossbar), and so is a window
    # table (stoat_apodizer), so the read fraction is the enable duty less
    # the write duty. The capture gate is found from the registers that the
    # SRAM's data outputs reach.
    report.append("SRAMs")
    report.append("  enabled: duty of A_MEN. written: duty of A_WEN. read: enabled less written. captured: duty of the")
    report.append("  enable of the gate that clocks the registers behind A_DOUT.")
    report.append(f"  {'SRAM':<44}{'unit':>12}{'enabled':>9}{'written':>9}{'read':>7}{'captured':>10}"
                  f"{'mW':>8}  capture gate")
    spread = 0.0
    for name in sram_names:
        enabled = pin_activity(activity, f"{name}.A_MEN")[1]
        written = pin_activity(activity, f"{name}.A_WEN")[1]
        frontier = list(instances[name]["outputs"])
        captures = collections.Counter()
        for _ in range(4):
            next_nets = []
            for net in frontier:
                for load in nets[net]["loads"]:
                    inst = load.rpartition("/")[0]
                    if load.startswith("port:"):
                        continue
                    if inst in register_gate or inst in reached:
                        captures[register_gate.get(inst, "ungated")] += 1
                    elif REPEATER.match(instances[inst]["master"]):
                        next_nets += instances[inst]["outputs"]
            frontier = next_nets
        if captures:
            gate = captures.most_common(1)[0][0]
            fraction = pin_activity(activity, f"{gate}.GATE")[1] if gate != "ungated" else 1.0
            spread = max(spread, abs(fraction - (enabled - written)))
            captured = f"{fraction:.3f}"
        else:
            gate, captured = "-", "-"
        report.append(f"  {name:<44}{units[name]:>12}{enabled:>9.3f}{written:>9.3f}{enabled - written:>7.3f}"
                      f"{captured:>10}{milliwatts(power[name]['total']):>8}  {gate}")
    report.append(f"  {'all SRAMs':<44}{'':>12}{'':>9}{'':>9}{'':>7}{'':>10}{milliwatts(sram_power):>8}")
    report.append(f"  Captured and read fractions differ by at most {spread:.4f}. A bank's capture gate is enabled by the")
    report.append("  bank's read of the cycle before (stoat_crossbar), a window table's weight gate by its lookup of the")
    report.append("  cycle before (stoat_apodizer).")
    report.append("")

    # Sum the power by unit
    report.append("Power by unit")
    report.append("  A cell takes the unit of its name; synthesized and flow-inserted cells take the unit of most of the")
    report.append("  pins they drive (else of their drivers). The clock tree is the tree cells of both clocks; clock gates")
    report.append("  stay in their units. status and configuration: the configuration, window-write and status counter")
    report.append("  registers of u_ingest and the status word of u_output. rest: reset synchronizers and logic that")
    report.append("  reaches no unit. no signal pin: fill and other cells without a signal connection.")
    report.append(f"  {'unit':<26}{'cells':>8}{'by name':>9}{'internal':>10}{'switching':>11}{'leakage':>9}"
                  f"{'total mW':>10}{'share':>8}")
    unit_total = 0.0
    for unit in UNIT_ORDER + [CLOCK_TREE, NO_PIN]:
        cells = [name for name, value in units.items() if value == unit]
        sums = {part: sum(power[cell][part] for cell in cells) for part in ("internal", "switching", "leakage", "total")}
        unit_total += sums["total"]
        report.append(f"  {unit:<26}{len(cells):>8}{sum(1 for cell in cells if cell in named):>9}"
                      f"{milliwatts(sums['internal']):>10}{milliwatts(sums['switching']):>11}"
                      f"{milliwatts(sums['leakage']):>9}{milliwatts(sums['total']):>10}{sums['total'] / total * 100:>7.1f}%")
    report.append("")
    checks.append(("units", unit_total, total))

    # Sort the buffers by cause
    report.append("Buffers and delay cells outside the clock tree, by cause")
    report.append("  The cause follows from the instance name that the repair command or flow script gave the cell.")
    by_cause = collections.defaultdict(list)
    by_pattern = collections.defaultdict(list)
    unknown = collections.defaultdict(list)
    buffers = [name for name, inst in instances.items() if BUFFER.match(inst["master"]) and name not in clock_cells]
    for name in buffers:
        found = cause_of(name)
        if found:
            by_cause[found[0]].append(name)
            by_pattern[found].append(name)
        else:
            unknown[prefix_of(name)].append(name)
    report.append(f"  {'cause':<20}{'cells':>7}{'mW':>9}  masters")
    cause_power = 0.0
    for cause in CAUSE_ORDER:
        cells = by_cause.get(cause, [])
        watts = sum(power[cell]["total"] for cell in cells)
        cause_power += watts
        masters = collections.Counter(instances[cell]["master"] for cell in cells)
        report.append(f"  {cause:<20}{len(cells):>7}{milliwatts(watts):>9}  {masters_text(masters) or '-'}")
    unknown_cells = [cell for cells in unknown.values() for cell in cells]
    unknown_power = sum(power[cell]["total"] for cell in unknown_cells)
    cause_power += unknown_power
    report.append(f"  {'unknown':<20}{len(unknown_cells):>7}{milliwatts(unknown_power):>9}  "
                  f"{masters_text(collections.Counter(instances[cell]['master'] for cell in unknown_cells)) or '-'}")
    report.append(f"  {'all':<20}{len(buffers):>7}{milliwatts(cause_power):>9}")
    report.append("")
    report.append(f"  {'cause':<20}{'name':<28}{'cells':>7}{'mW':>9}  origin")
    for cause, pattern, origin in CAUSES:
        cells = by_pattern.get((cause, pattern, origin), [])
        report.append(f"  {cause:<20}{pattern:<28}{len(cells):>7}{milliwatts(sum(power[cell]['total'] for cell in cells)):>9}"
                      f"  {origin}")
    for prefix, cells in sorted(unknown.items()):
        report.append(f"  {'unknown':<20}{prefix:<28}{len(cells):>7}"
                      f"{milliwatts(sum(power[cell]['total'] for cell in cells)):>9}  no rule for this name")
    report.append("")
    buffer_power = sum(power[name]["total"] for name in buffers)
    checks.append(("buffer causes", cause_power, buffer_power))

    # Check the sums
    failed = [(name, got, expected) for name, got, expected in checks if not same(got, expected)]
    for name, got, expected in checks:
        report.append(f"Check {name}: {milliwatts(got)} mW against {milliwatts(expected)} mW, "
                      f"{'equal' if same(got, expected) else 'DIFFERENT'}")
    report.append(f"Total: {milliwatts(unit_total)} mW over the units, the sum of total_w is {milliwatts(total)} mW")
    for name, got, expected in failed:
        say(f"FAIL {name} add up to {got:.9e} W, not {expected:.9e} W")
    if failed:
        raise Stop(f"{len(failed)} sections don't add up")
    return report


def main():
    try:
        power_path = input_path("POWER_INSTANCES")
        dump_path = input_path("POWER_DUMP")
        activity_path = input_path("POWER_ACTIVITY")
        output = os.environ.get("POWER_REPORT", "")
        if not output:
            raise Stop("POWER_REPORT is not set")
        clock_ports = os.environ.get("POWER_CLOCKS", "clk_core clk_fmt").split()
        report = build(power_path, dump_path, activity_path, clock_ports)
    except Stop as error:
        say(f"FAIL {error}")
        return 1
    head = (f"Generated by scripts/power_report.py from {power_path}, {dump_path} and {activity_path}; "
            f"workload power at the typical corner, in mW")
    pathlib.Path(output).write_text("\n".join([head, ""] + report) + "\n")
    say(f"report written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
