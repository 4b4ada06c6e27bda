# Stoat-IMG rounding change points

import os
import random
import re
import sys

import odb

# Random vectors per simulation
WIDTH = 4096
MASK = (1 << WIDTH) - 1
COMPONENTS = 8
SCALED_BITS = 20
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    # Stop with a status of 1; a plain exit prints a traceback under openroad
    print(message, flush=True)
    os._exit(1)


def usage():
    print("usage: openroad -python rounding_points.py find START.odb LIBERTY PLAN")
    print("       openroad -python rounding_points.py check START.odb LIBERTY EDITED.odb", flush=True)
    os._exit(2)


def read_liberty(path):
    # Return each cell's output functions, and whether it holds state
    text = open(path).read()
    parts = re.split(r"\n  cell \(\"?(\w+)\"?\) \{", text)
    cells = {}
    for index in range(1, len(parts), 2):
        name, body = parts[index], parts[index + 1]
        sequential = re.search(r"\n    (ff|latch|statetable) ?\(", body) is not None
        functions = {}
        for pin in re.finditer(r"\n    pin \(\"?(\w+)\"?\) \{(.*?)\n    \}", body, re.S):
            direction = re.search(r"direction : \"?(\w+)\"?", pin.group(2)).group(1)
            function = re.search(r"\n      function : \"([^\"]*)\"", pin.group(2))
            if direction == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        cells[name] = (sequential, functions)
    if not cells:
        fail(f"rounding: no cells read from {path}")
    return cells


compiled = {}


def compile_function(function):
    # Turn a Liberty function into a bitwise Python function of its pins
    if function not in compiled:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "MASK", expression)
        if re.search(r"[^\w\s~&|^()]", expression):
            fail(f"rounding: cannot read the function {function}")
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
        code = eval(f"lambda MASK, {', '.join(pins)}: ({expression}) & MASK" if pins
                    else f"lambda MASK: ({expression}) & MASK")
        compiled[function] = (pins, code)
    return compiled[function]


def source_value(key, overrides):
    if key in overrides:
        return overrides[key]
    return random.Random(key).getrandbits(WIDTH)


def simulate(block, cells, overrides=None):
    # Give every register, SRAM output and input port a random value, keyed by
    # its name so that two databases see the same values, and evaluate the logic
    overrides = overrides or {}
    values = {}
    drivers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    key = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    values[iterm.getNet().getName()] = source_value(key, overrides)
            continue
        if master.getName() not in cells:
            if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
                fail(f"rounding: {master.getName()} of {inst.getName()} is not in the Liberty file")
            continue
        sequential, functions = cells[master.getName()]
        state = source_value(inst.getName(), overrides) if sequential else None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if sequential:
                values[net.getName()] = {"Q": state, "Q_N": ~state & MASK}.get(
                    pin, source_value(f"{inst.getName()}/{pin}", overrides))
            else:
                drivers[net.getName()] = (inst, functions[pin])
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
            values[bterm.getNet().getName()] = source_value(bterm.getName(), overrides)

    for name in list(drivers):
        stack = [name]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in drivers:
                values[net] = 0
                stack.pop()
                continue
            inst, function = drivers[net]
            pins, code = compile_function(function)
            inputs = [inst.findITerm(pin).getNet() for pin in pins]
            missing = [pin.getName() for pin in inputs if pin is not None and pin.getName() not in values]
            if missing:
                stack.extend(missing)
                continue
            values[net] = code(MASK, *[values[pin.getName()] if pin is not None else 0 for pin in inputs])
            stack.pop()
    return values


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(block, name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"rounding: register {name} not found")
    return inst


def register_output(inst):
    # Return the register's true output net, made on Q or taken from Q_N
    for pin, inverted in (("Q", False), ("Q_N", True)):
        net = inst.findITerm(pin).getNet()
        if net is not None:
            return net, inverted
    fail(f"rounding: {inst.getName()} drives nothing")


def outputs(inst):
    # Name a register and the nets on its Q and Q_N, with - for none
    names = []
    for pin in ("Q", "Q_N"):
        net = inst.findITerm(pin).getNet()
        if net is None and pin == "Q":
            fail(f"rounding: {inst.getName()} has no Q net")
        names.append("-" if net is None else net.getName())
    return f"{inst.getName()} {names[0]} {names[1]}"


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def scan_only(iterm):
    # Tell whether a load pin reaches scan inputs alone, through buffers
    if iterm.getMTerm().getName() in SCAN_PINS:
        return True
    inst = iterm.getInst()
    if not is_buffer(inst):
        return False
    output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
    loads = [pin for pin in output.getITerms() if pin.isInputSignal()]
    return len(loads) > 0 and all(scan_only(load) for load in loads)


def reaches_scan(iterm):
    # Tell whether a load pin reaches any scan input, through buffers
    if iterm.getMTerm().getName() in SCAN_PINS:
        return True
    inst = iterm.getInst()
    if not is_buffer(inst):
        return False
    output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
    return any(reaches_scan(load) for load in output.getITerms() if load.isInputSignal())


def rounder_registers(block):
    # Find the registers that the rounder reads
    shift = [register(block, f"u_engine.shift_q[{bit}]_reg") for bit in range(2)]
    sticky = [register(block, f"u_engine.sticky_q[{c}]_reg") for c in range(COMPONENTS)]
    scaled = [[register(block, f"u_engine.scaled_q[{SCALED_BITS * c + bit}]_reg") for bit in range(SCALED_BITS)]
              for c in range(COMPONENTS)]
    return shift, sticky, scaled


def state(values, inst):
    net, inverted = register_output(inst)
    value = values[net.getName()]
    return ~value & MASK if inverted else value


def select_by_shift(values, shift, bits):
    # Bit k of the value shifted by 0, 1 or 2, with the shift 3 taken as 2
    low, high = state(values, shift[0]), state(values, shift[1])
    by_zero = ~low & ~high & MASK
    by_one = low & ~high & MASK
    return (by_zero & bits[0]) | (by_one & bits[1]) | (high & bits[2])


def find(block, cells, plan_path):
    shift, sticky, scaled = rounder_registers(block)
    values = simulate(block, cells)
    nets_by_value = {}
    for name, value in values.items():
        nets_by_value.setdefault(value, []).append(name)

    lines = [f"shift {bit} {outputs(shift[bit])}" for bit in range(2)]

    for c in range(COMPONENTS):
        bits = [state(values, inst) for inst in scaled[c]]
        half = select_by_shift(values, shift, bits[0:3])
        carriers = nets_by_value.get(half, []) + nets_by_value.get(~half & MASK, [])
        print(f"rounding: component {c}, nets that carry half: {len(carriers)} {' '.join(carriers[:4])}")
        lines.append(f"sticky {c} {outputs(sticky[c])}")

        # Take the rounder's loads of the three bits that can be the half bit
        for bit in range(4):
            inst = scaled[c][bit]
            lines.append(f"bit {c} {bit} {outputs(inst)}")
            if bit == 3:
                continue
            loads = []
            for pin in ("Q", "Q_N"):
                output = inst.findITerm(pin).getNet()
                if output is None:
                    continue
                for iterm in output.getITerms():
                    if not iterm.isInputSignal() or scan_only(iterm):
                        continue
                    if pin == "Q_N":
                        fail(f"rounding: {inst.getName()}/Q_N drives {iterm.getInst().getName()} in the logic")
                    # A buffer shared by the logic and the chain would gate the chain too
                    if reaches_scan(iterm):
                        fail(f"rounding: {iterm.getInst().getName()} feeds both the logic and a scan chain")
                    loads.append(f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}")
            if not loads:
                fail(f"rounding: {inst.getName()} has no load in the logic")
            print(f"rounding: component {c} bit {bit}, {len(loads)} loads")
            lines.extend(f"load {c} {bit} {load}" for load in loads)

    with open(plan_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"rounding: wrote {plan_path}, {len(lines)} lines")


def check(block, cells, edited_block):
    # Simulate the start with each component's half bit cleared where the new
    # increment is 0 and the old one 1, and the edited database with the plain
    # values. The two must agree at every register, clock gate, SRAM and port.
    shift, sticky, scaled = rounder_registers(block)
    plain = simulate(block, cells)
    low, high = state(plain, shift[0]), state(plain, shift[1])
    selects = [~low & ~high & MASK, low & ~high & MASK, high]
    overrides = {}
    cleared = 0
    for c in range(COMPONENTS):
        bits = [state(plain, inst) for inst in scaled[c]]
        half = select_by_shift(plain, shift, bits[0:3])
        lsb = select_by_shift(plain, shift, bits[1:4])
        clear = half & ~(state(plain, sticky[c]) | lsb) & MASK
        cleared += bin(clear).count("1")
        for bit in range(3):
            overrides[scaled[c][bit].getName()] = bits[bit] & ~(clear & selects[bit]) & MASK
    expected = simulate(block, cells, overrides)
    print(f"rounding: {cleared} of {COMPONENTS * WIDTH} half bits cleared in the start")
    edited = simulate(edited_block, cells)

    compared = 0
    mismatches = []
    for inst in edited_block.getInsts():
        master = inst.getMaster()
        if block.findInst(inst.getName()) is None:
            continue
        sequential = master.getName() in cells and cells[master.getName()][0]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            if not (sequential or master.isBlock()):
                continue
            start_iterm = block.findInst(inst.getName()).findITerm(iterm.getMTerm().getName())
            if start_iterm.getNet() is None:
                continue
            compared += 1
            if edited[net.getName()] != expected[start_iterm.getNet().getName()]:
                mismatches.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for bterm in edited_block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getName().startswith("scan_out"):
            continue
        compared += 1
        start_net = block.findBTerm(bterm.getName()).getNet()
        if edited[bterm.getNet().getName()] != expected[start_net.getName()]:
            mismatches.append(bterm.getName())
    print(f"rounding: {compared} register, clock gate, SRAM and port inputs compared over {WIDTH} vectors")
    if compared == 0 or mismatches:
        print(f"rounding: {len(mismatches)} differ: {' '.join(mismatches[:10])}")
        fail("rounding: check FAIL")
    print("rounding: check PASS")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        fail(f"rounding: {path} holds no design")
    return chip.getBlock()


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("find", "check"):
        usage()
    command, start, liberty, target = sys.argv[1:5]
    cells = read_liberty(liberty)
    block = read_block(start)
    if command == "find":
        find(block, cells, target)
    else:
        check(block, cells, read_block(target))


main()
