# Floorplan and scan rule check

import os
import re
import sys

import odb

TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
CORNER_DISTANCE_UM = 100.0
MIN_HALO_UM = 4.0
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CORNER_PINS = ["clk_core", "rst_core_n", "clk_fmt", "rst_fmt_n"]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        report("input", False, f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print(f"read {path}: {len(block.getInsts())} instances", flush=True)
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def check_outline(block):
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        width = microns(block, box.dx())
        height = microns(block, box.dy())
        ratio = width / height
        error = abs(ratio / TARGET_ASPECT - 1)
        report(f"outline {name}", width > height and error <= ASPECT_TOLERANCE,
               f"{width:.2f} x {height:.2f} um, {ratio:.4f}:1, {100 * error:.2f}% from {TARGET_ASPECT}:1")


def check_utilization(block):
    cells = sum(area_um2(block, i.getMaster()) for i in block.getInsts() if not i.getMaster().isBlock())
    macros = sum(area_um2(block, i.getMaster()) for i in block.getInsts() if i.getMaster().isBlock())
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = 100 * (cells + macros) / core_area
    report("starting utilization",
           abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"({cells:.0f} + {macros:.0f}) / {core_area:.0f} um2 = {utilization:.2f}%, target {TARGET_UTILIZATION}%")


def check_scan(block, stage):
    flops = [i for i in block.getInsts() if is_flop(i.getMaster())]
    other = sorted({i.getMaster().getName() for i in flops if i.getMaster().getName() != SCAN_FLOP})
    report(f"scan flops {stage}", len(flops) > 0 and not other,
           f"{len(flops)} flops, masters other than {SCAN_FLOP}: {', '.join(other) or 'none'}")


def check_macros(block):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    banks = [i for i in macros if i.getMaster().getName() == BANK_MASTER]
    tables = [i for i in macros if i.getMaster().getName() == TABLE_MASTER]
    report("macro count", len(banks) == 8 and len(tables) == 2 and len(macros) == 10,
           f"{len(banks)} banks, {len(tables)} window tables, {len(macros)} macros")

    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite() if rows else None
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        status = inst.getPlacementStatus()
        report(f"macro inside core {name}", inside and status in ("FIRM", "LOCKED", "COVER"),
               f"{inst.getOrient()} at ({', '.join(f'{v:.2f}' for v in box_um(block, box))}), {status}")
        if site is None:
            report(f"macro on grid {name}", False, "no rows")
            continue
        on_grid = ((box.xMin() - core.xMin()) % site.getWidth() == 0
                   and (box.yMin() - core.yMin()) % site.getHeight() == 0)
        report(f"macro on grid {name}", on_grid,
               f"offset from the core origin {microns(block, box.xMin() - core.xMin()):.3f}, "
               f"{microns(block, box.yMin() - core.yMin()):.3f} um")

    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()} / {second.getName()}")
    report("macro overlap", not overlaps, ", ".join(overlaps) or "none")
    return banks, tables


def check_orientation(block, banks, tables):
    if len(banks) != 8 or len(tables) != 2:
        report("bank orientation", False, "macros missing")
        return
    core = block.getCoreArea()
    ordered = sorted(banks, key=lambda i: (i.getBBox().yMin(), i.getBBox().xMin()))
    expected = ["MX", "R0", "MX", "R0"]
    for row in range(4):
        pair = ordered[2 * row:2 * row + 2]
        same_row = pair[0].getBBox().yMin() == pair[1].getBBox().yMin()
        orientations = [i.getOrient() for i in pair]
        report(f"bank row {row} orientation", same_row and orientations == [expected[row]] * 2,
               f"{', '.join(f'{i.getName()} {i.getOrient()}' for i in pair)}, expected {expected[row]}")
    south_gap = microns(block, ordered[0].getBBox().yMin() - core.yMin())
    north_gap = microns(block, core.yMax() - ordered[-1].getBBox().yMax())
    row_height = microns(block, block.getRows()[0].getSite().getHeight())
    report("bank rows at the core edges", south_gap < row_height and north_gap < row_height,
           f"row 0 {south_gap:.2f} um above the south edge, row 3 {north_gap:.2f} um below the north edge")

    upper, lower = sorted(tables, key=lambda i: -i.getBBox().yMin())
    facing = upper.getBBox().yMin() > lower.getBBox().yMax()
    report("window table orientation",
           facing and upper.getOrient() == "R0" and lower.getOrient() == "MX",
           f"upper {upper.getName()} {upper.getOrient()}, lower {lower.getName()} {lower.getOrient()}")


def property_value(block, name):
    prop = odb.dbDoubleProperty.find(block, name)
    return None if prop is None else prop.getValue()


def check_halos(block, stage):
    halo_x = property_value(block, "stoat_halo_x")
    halo_y = property_value(block, "stoat_halo_y")
    if halo_x is None or halo_y is None:
        report(f"macro halos {stage}", False, "the floorplan recorded no halo")
        return
    report(f"macro halo size {stage}", min(halo_x, halo_y) >= MIN_HALO_UM,
           f"{halo_x:.2f} um east-west, {halo_y:.2f} um north-south, at least {MIN_HALO_UM} um")
    scale = block.getDbUnitsPerMicron()
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keepouts.append((inst.getName(), box.xMin() - halo_x * scale, box.yMin() - halo_y * scale,
                             box.xMax() + halo_x * scale, box.yMax() + halo_y * scale))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(f"{inst.getName()} in {name}")
                break
    report(f"macro halos clear {stage}", not intruders,
           f"{len(intruders)} cells inside a halo{': ' + ', '.join(intruders[:5]) if intruders else ''}")


def pin_sides(block):
    die = block.getDieArea()
    sides = {}
    for term in block.getBTerms():
        places = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if box.xMin() <= die.xMin():
                    places.append(("west", layer, box.yMin() - die.yMin()))
                elif box.xMax() >= die.xMax():
                    places.append(("east", layer, box.yMin() - die.yMin()))
                elif box.yMin() <= die.yMin():
                    places.append(("south", layer, box.xMin() - die.xMin()))
                elif box.yMax() >= die.yMax():
                    places.append(("north", layer, box.xMin() - die.xMin()))
                else:
                    places.append(("inside", layer, 0))
        sides[term.getName()] = places
    return sides


def check_pins(block):
    sides = pin_sides(block)
    signal = {t.getName() for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")}
    groups = {
        "correlator pins west": ([n for n in signal if n.startswith("cor_")], "west", "Metal3"),
        "formatter pins east": ([n for n in signal if n.startswith("fmt_")], "east", "Metal3"),
        "scan pins south": ([n for n in signal if n.startswith("scan_")], "south", "Metal2"),
    }
    for check, (names, side, layer) in groups.items():
        wrong = [n for n in names if not sides[n] or any(s != side or l != layer for s, l, _ in sides[n])]
        report(check, bool(names) and not wrong,
               f"{len(names)} pins on the {side} edge on {layer}, misplaced: {', '.join(sorted(wrong)[:6]) or 'none'}")

    limit = CORNER_DISTANCE_UM * block.getDbUnitsPerMicron()
    wrong = []
    for name in CORNER_PINS:
        places = sides.get(name, [])
        near = [(s, l) for s, l, d in places
                if (s == "west" and l == "Metal3" and d <= limit) or (s == "south" and l == "Metal2" and d <= limit)]
        if not places or len(near) != len(places):
            wrong.append(name)
    report("clock and reset pins at the southwest corner", not wrong,
           f"within {CORNER_DISTANCE_UM:.0f} um of the corner on the west or south edge, misplaced: {', '.join(wrong) or 'none'}")

    grouped = {n for names, _, _ in groups.values() for n in names} | set(CORNER_PINS)
    stray = sorted(signal - grouped)
    report("every signal pin assigned a side", not stray, f"unassigned: {', '.join(stray) or 'none'}")

    supply = [t for t in block.getBTerms() if t.getSigType() in ("POWER", "GROUND")]
    supply_layers = {t.getName(): {b.getTechLayer().getName() for p in t.getBPins() for b in p.getBoxes()} for t in supply}
    report("supply pins", sorted(supply_layers) == ["VDD", "VSS"] and all(l == {SUPPLY_PIN_LAYER} for l in supply_layers.values()),
           ", ".join(f"{n} on {'/'.join(sorted(l)) or 'nothing'}" for n, l in sorted(supply_layers.items())) or "none")


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    return match.group(1) if match else None


def check_layers(block, setup_path):
    if not os.path.isfile(setup_path):
        report("routing layer settings", False, f"{setup_path} is missing")
    else:
        text = open(setup_path).read()
        for name in ("signal_layers", "clock_layers"):
            value = setting(text, name)
            layers = value.split("-") if value else []
            valid = len(layers) == 2 and all(l in ROUTING_LAYERS for l in layers)
            report(f"setting {name}", valid, f"{value} within {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")

    above = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in ROUTING_LAYERS:
                    above.append(f"pin {term.getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        layers = wire_layers(wire)
        if layers - set(ROUTING_LAYERS):
            above.append(f"net {net.getName()}")
    report("signals on Metal1 to Metal5", not above, f"above Metal5: {', '.join(above[:6]) or 'none'}")

    chip_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()} if via else set()
                else:
                    layers = {box.getTechLayer().getName()}
                if CHIP_LAYER in layers:
                    chip_shapes += 1
    report(f"nothing on {CHIP_LAYER}", chip_shapes == 0, f"{chip_shapes} supply shapes on {CHIP_LAYER}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        operation = decoder.next()
    return layers


def check_placement(block):
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report("every instance placed", not unplaced, f"{len(unplaced)} unplaced")


def check_placed(placed, setup_path, title):
    print(title, flush=True)
    check_outline(placed)
    banks, tables = check_macros(placed)
    check_orientation(placed, banks, tables)
    check_halos(placed, "after placement")
    check_pins(placed)
    check_layers(placed, setup_path)
    check_scan(placed, "after placement")
    check_placement(placed)


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py BUILD_DIR [SETUP_TCL]")
        print("       check_floorplan.py --final DATABASE.odb [SETUP_TCL]")
        sys.exit(2)
    if sys.argv[1] == "--final":
        if len(sys.argv) < 3:
            print("usage: check_floorplan.py --final DATABASE.odb [SETUP_TCL]")
            sys.exit(2)
        setup_path = sys.argv[3] if len(sys.argv) > 3 else "flow/stoat_img/setup.tcl"
        final = load(sys.argv[2])
        if final is not None:
            check_placed(final, setup_path, "routed design")
        finish()
    build_dir = sys.argv[1]
    setup_path = sys.argv[2] if len(sys.argv) > 2 else "flow/stoat_img/setup.tcl"

    floorplan = load(os.path.join(build_dir, "2_floorplan.odb"))
    if floorplan is not None:
        print("floorplan stage", flush=True)
        check_outline(floorplan)
        check_utilization(floorplan)
        check_scan(floorplan, "after floorplan")
        check_halos(floorplan, "after floorplan")

    placed = load(os.path.join(build_dir, "3_place.odb"))
    if placed is not None:
        check_placed(placed, setup_path, "placed design")
    finish()


def finish():
    if failures:
        print(f"floorplan check: {len(failures)} failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("floorplan check: all passed", flush=True)
    sys.exit(0)


main()
