# Clock trunk wide-wire rule

import collections
import os
import re
import sys

import odb

RULE_NAME = "clock_trunk"

# Width and spacing in um per layer
# The specification's Clock tree section gives the trunk double width and
# spacing, over the minimum 0.20 um width and 0.21 um spacing of Metal4 and
# Metal5. Both are whole database units, so they are compared exactly.
EXPECTED_UM = {"Metal4": (0.40, 0.42), "Metal5": (0.40, 0.42)}

# Buffers that drive trunk nets
TRUNK_DRIVERS = ("clock_root", "clock_centre", "clock_registers", "clock_fmt_root", "clock_fmt_tap")

# Buffers that later stages put on the trunk
# These are the repeater half way along the trunk and the second centre buffer
# that takes over part of the centre's loads. insert_buffer appends a number
# to each name.
TRUNK_REPEATERS = ("clock_trunk_repeater", "clock_centre_split")

PATH_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE)
POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
VIA_OPS = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
TERM_OPS = (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM)

Segment = collections.namedtuple("Segment", "layer start end width")


class Report:
    def __init__(self, path):
        self.stream = open(path, "w") if path else None

    def line(self, text):
        print(f"trunk rule: {text}", flush=True)
        if self.stream:
            self.stream.write(f"trunk rule: {text}\n")
            self.stream.flush()


def um(value, micron):
    return value / micron


def open_block(path):
    if not path:
        raise RuntimeError("TRUNK_DATABASE is not set")
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return db, block


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        raise RuntimeError(f"{inst.getName()} has no single driven output net")
    return outputs[0].getNet()


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1:
        raise RuntimeError(f"{inst.getName()} is not a buffer with one input")
    return inputs[0].getNet()


def trunk_nets(block, report):
    # Start from the named drivers and follow repeaters fed from trunk nets
    nets = {}
    for name in TRUNK_DRIVERS:
        inst = block.findInst(name)
        if inst is None:
            raise RuntimeError(f"no trunk buffer {name}")
        nets[output_net(inst).getName()] = name
    pattern = re.compile("^(" + "|".join(TRUNK_REPEATERS) + r")\d*$")
    repeaters = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
    placed = set()
    while True:
        found = [inst for inst in repeaters if inst.getName() not in placed
                 and input_net(inst) is not None and input_net(inst).getName() in nets]
        if not found:
            break
        for inst in found:
            placed.add(inst.getName())
            nets[output_net(inst).getName()] = inst.getName()
    stray = sorted(inst.getName() for inst in repeaters if inst.getName() not in placed)
    for name in stray:
        report.line(f"{name} is named as a trunk repeater but is not fed from a trunk net")
    return nets, stray


def check_rule(block, tech, micron, report):
    # Read the rule's layer rules back and compare them in database units
    rule = block.findNonDefaultRule(RULE_NAME)
    if rule is None:
        report.line(f"no rule {RULE_NAME} in block {block.getName()}")
        return None, len(EXPECTED_UM) * 2
    wrong = 0
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        layer_rule = rule.getLayerRule(layer)
        name = layer.getName()
        if name not in EXPECTED_UM:
            if layer_rule is not None:
                report.line(f"rule {RULE_NAME} {name} width {um(layer_rule.getWidth(), micron):.2f} um "
                            f"spacing {um(layer_rule.getSpacing(), micron):.2f} um, not judged")
            continue
        width_um, spacing_um = EXPECTED_UM[name]
        if layer_rule is None:
            report.line(f"{RULE_NAME} has no {name} rule, expected width {width_um:.2f} um "
                        f"spacing {spacing_um:.2f} um")
            wrong += 2
            continue
        width = layer_rule.getWidth()
        spacing = layer_rule.getSpacing()
        report.line(f"rule {RULE_NAME} {name} width {um(width, micron):.2f} um spacing "
                    f"{um(spacing, micron):.2f} um, layer minimum {um(layer.getWidth(), micron):.2f} um "
                    f"and {um(layer.getSpacing(), micron):.2f} um")
        if width != round(width_um * micron):
            report.line(f"{RULE_NAME} {name} width {um(width, micron):.2f} um, expected {width_um:.2f} um")
            wrong += 1
        if spacing != round(spacing_um * micron):
            report.line(f"{RULE_NAME} {name} spacing {um(spacing, micron):.2f} um, expected {spacing_um:.2f} um")
            wrong += 1
    return rule, wrong


def decoded_segments(wire):
    # Take each segment's width from its path's layer rule, or the layer's own
    segments = []
    patches = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = rule = last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in PATH_OPS:
            layer = decoder.getLayer()
            rule = None
            last = None
        elif op == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif op in POINT_OPS:
            point = tuple(decoder.getPoint()[:2])
            if last is not None:
                width = rule.getWidth() if rule is not None else layer.getWidth()
                segments.append(Segment(layer.getName(), last, point, width))
            last = point
        elif op in VIA_OPS:
            layer = decoder.getLayer()
            rule = None
        elif op == odb.dbWireDecoder.RECT:
            patches += 1
        elif op not in TERM_OPS:
            raise RuntimeError(f"wire of {wire.getNet().getName()} has opcode {op}, not read")
    return segments, patches


def shape_segments(wire):
    # Measure each segment's shape across its direction
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        last = (path.point.x(), path.point.y())
        while paths.getNextShape(item):
            point = (item.point.x(), item.point.y())
            shape = item.shape
            if shape.isSegment():
                if last[1] == point[1] and last[0] != point[0]:
                    width = shape.getDY()
                elif last[0] == point[0] and last[1] != point[1]:
                    width = shape.getDX()
                elif last == point:
                    width = min(shape.getDX(), shape.getDY())
                else:
                    raise RuntimeError(f"wire of {wire.getNet().getName()} has a diagonal segment at {point}")
                segments.append(Segment(item.layer.getName(), last, point, width))
            last = point
    return segments


def segment_key(segment):
    return (segment.layer, min(segment.start, segment.end), max(segment.start, segment.end), segment.width)


def length(segment):
    return abs(segment.end[0] - segment.start[0]) + abs(segment.end[1] - segment.start[1])


def check_wires(net, micron, report, totals):
    # Compare the decoded widths with the shapes, then with the rule
    wire = net.getWire()
    if wire is None:
        report.line(f"{net.getName()} has no routed wire")
        return None
    segments, patches = decoded_segments(wire)
    shapes = shape_segments(wire)
    decoded = collections.Counter(segment_key(segment) for segment in segments)
    measured = collections.Counter(segment_key(segment) for segment in shapes)
    if decoded != measured:
        difference = (decoded - measured) + (measured - decoded)
        raise RuntimeError(f"{net.getName()}: decoded paths and wire shapes disagree on "
                           f"{sum(difference.values())} segments, first {min(difference)}")
    groups = collections.defaultdict(lambda: [0, 0])
    for segment in segments:
        group = groups[(segment.layer, segment.width)]
        group[0] += 1
        group[1] += length(segment)
    judged = 0
    wrong = 0
    for (layer, width), (count, total) in sorted(groups.items()):
        if layer not in EXPECTED_UM:
            continue
        judged += count
        totals[(layer, width)][0] += count
        totals[(layer, width)][1] += total
        expected = round(EXPECTED_UM[layer][0] * micron)
        verdict = "as expected" if width == expected else f"expected {EXPECTED_UM[layer][0]:.2f} um"
        report.line(f"{net.getName()} {layer} width {um(width, micron):.2f} um: {count} segments, "
                    f"{um(total, micron):.1f} um, {verdict}")
        if width != expected:
            wrong += count
    other = sum(count for (layer, _), (count, _) in groups.items() if layer not in EXPECTED_UM)
    if judged == 0:
        report.line(f"{net.getName()} has no Metal4 or Metal5 segment")
    report.line(f"{net.getName()} {other} segments on other layers and {patches} patches, not judged")
    return wrong, judged


def check(path, report):
    db, block = open_block(path)
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()
    report.line(f"database {path}, block {block.getName()}")
    expected = ", ".join(f"{layer} width {width:.2f} um spacing {spacing:.2f} um"
                         for layer, (width, spacing) in EXPECTED_UM.items())
    report.line(f"expected {RULE_NAME}: {expected}")

    # Check the rule
    rule, rule_wrong = check_rule(block, tech, micron, report)

    # Check each trunk net's rule
    nets, stray = trunk_nets(block, report)
    bare = 0
    for name, driver in sorted(nets.items()):
        net_rule = block.findNet(name).getNonDefaultRule()
        if net_rule is None:
            report.line(f"{name} has no non-default rule, expected {RULE_NAME}")
            bare += 1
        elif net_rule.getName() != RULE_NAME:
            report.line(f"{name} has rule {net_rule.getName()}, expected {RULE_NAME}")
            bare += 1
        else:
            report.line(f"trunk net {name}, driven by {driver}, rule {RULE_NAME}")
    if rule is not None:
        others = sorted(net.getName() for net in block.getNets() if net.getName() not in nets
                        and net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE_NAME)
        report.line(f"{len(others)} other nets carry {RULE_NAME}, not judged: {' '.join(others)}")

    # Check the routed widths
    totals = collections.defaultdict(lambda: [0, 0])
    segments_wrong = 0
    segments_judged = 0
    unrouted = 0
    for name in sorted(nets):
        counts = check_wires(block.findNet(name), micron, report, totals)
        if counts is None:
            unrouted += 1
            continue
        segments_wrong += counts[0]
        segments_judged += counts[1]
    for (layer, width), (count, total) in sorted(totals.items()):
        report.line(f"all trunk nets {layer} width {um(width, micron):.2f} um: {count} segments, "
                    f"{um(total, micron):.1f} um")
    for layer in EXPECTED_UM:
        if rule is not None and rule.getLayerRule(tech.findLayer(layer)) is not None:
            spacing = rule.getLayerRule(tech.findLayer(layer)).getSpacing()
            minimum = um(tech.findLayer(layer).getSpacing(), micron)
            asked = f"{um(spacing, micron):.2f} um" if spacing else f"none (layer minimum {minimum:.2f} um)"
            report.line(f"{layer} spacing asked by the rule {asked}")
    report.line("not measured: routed spacing of the trunk wires to their neighbours")

    # Give the verdict
    summary = (f"{bare} of {len(nets)} trunk nets without the rule, {rule_wrong} rule values wrong, "
               f"{segments_wrong} of {segments_judged} Metal4 and Metal5 segments off the expected width, "
               f"{unrouted} trunk nets unrouted, {len(stray)} repeaters off the trunk")
    failed = bare or rule_wrong or segments_wrong or unrouted or stray or segments_judged == 0
    report.line(f"{'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


def make_bad_copy(path, net_name, layer_name, width_um, output, report):
    # Clear one trunk net's rule and set the rule's width on one layer
    db, block = open_block(path)
    micron = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None or net.getNonDefaultRule() is None:
        raise RuntimeError(f"{net_name} is missing or carries no rule to clear")
    rule = block.findNonDefaultRule(RULE_NAME)
    layer = db.getTech().findLayer(layer_name)
    layer_rule = rule.getLayerRule(layer) if rule is not None and layer is not None else None
    if layer_rule is None:
        raise RuntimeError(f"no {RULE_NAME} rule on {layer_name} to narrow")
    net.setNonDefaultRule(None)
    layer_rule.setWidth(round(width_um * micron))
    odb.write_db(db, output)
    report.line(f"copy {output}: {net_name} without a rule, {RULE_NAME} {layer_name} width {width_um:.2f} um")


def main():
    report = Report(os.environ.get("TRUNK_REPORT"))
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "bad-copy":
            output = os.environ.get("TRUNK_COPY")
            if not output:
                raise RuntimeError("TRUNK_COPY is not set")
            make_bad_copy(os.environ.get("TRUNK_DATABASE"), sys.argv[2], sys.argv[3], float(sys.argv[4]),
                          output, report)
            return 0
        if len(sys.argv) != 1:
            raise RuntimeError("usage: openroad -python trunk_rule.py [bad-copy NET LAYER WIDTH_UM]")
        return check(os.environ.get("TRUNK_DATABASE"), report)
    except Exception as error:
        report.line(f"FAIL cannot read: {error}")
        return 1


sys.exit(main())
