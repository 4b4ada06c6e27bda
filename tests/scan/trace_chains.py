# Scan chain tracer for a flat netlist

import argparse
import json
import re
import sys

CHAIN_COUNT = 8
FMT_CHAIN = 7
SYNC_MODULES = ("stoat_sync", "stoat_reset_sync")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
TIE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}

errors = []


def error(message):
    errors.append(message)
    print(f"scan chains: ERROR {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(wire|reg)\b|\[[^\]]*\]", " ", declaration)
                pins.update(p.strip() for p in declaration.split(",") if p.strip())
            outputs[name] = pins
    return outputs


def sync_paths(design_file):
    design = json.load(open(design_file))
    children = {}
    for path in design["files"]:
        text = strip_comments(open(path).read())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pattern = r"\b(stoat_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
            children[module] = re.findall(pattern, body)

    # Descend only into modules that hold a synchronizer, since some
    # arithmetic modules instantiate themselves
    holders = set(SYNC_MODULES)
    while True:
        more = {m for m, kids in children.items() if m not in holders and any(k in holders for k, _ in kids)}
        if not more:
            break
        holders |= more

    paths = []
    pending = [(design["top"], "")]
    while pending:
        module, prefix = pending.pop()
        for child, instance in children.get(module, []):
            path = prefix + instance
            if child in SYNC_MODULES:
                paths.append(path)
            elif child in holders:
                pending.append((child, path + "."))
    return sorted(paths)


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.unparsed = []
        self.modules = []
        text = strip_comments(open(path).read())
        for statement in text.split(";"):
            self.parse(statement.strip())

    def parse(self, statement):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            return
        keyword = statement.split()[0]
        if keyword == "module":
            self.modules.append(re.match(r"module\s+(\\\S+|\w+)", statement).group(1))
        elif keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            match = re.match(r"\w+\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
            for name in match.group(3).split(","):
                name = self.name(name)
                if match.group(1) is not None:
                    self.widths[name] = (int(match.group(1)), int(match.group(2)))
                if keyword in ("input", "output", "inout"):
                    for bit in self.bits(name) or [name]:
                        self.ports[bit] = keyword
        elif keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            left = self.bits(match.group(1)) if match else None
            right = self.bits(match.group(2)) if match else None
            if left is None or right is None or len(left) != len(right):
                self.unparsed.append(statement)
                return
            for index, (target, source) in enumerate(zip(left, right)):
                self.cells[f"assign {target} {index}"] = ("assign", {"A": source, "X": target})
        else:
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                self.unparsed.append(statement)
                return
            master, instance, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                bits = self.bits(expression) if expression.strip() else []
                if bits is None:
                    self.unparsed.append(statement)
                    return
                if len(bits) == 1:
                    pins[pin] = bits[0]
                for index, bit in enumerate(reversed(bits) if len(bits) > 1 else []):
                    pins[f"{pin}[{index}]"] = bit
            self.cells[self.name(instance)] = (master, pins)

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            result = []
            for part in expression[1:-1].split(","):
                bits = self.bits(part)
                if bits is None:
                    return None
                result += bits
            return result
        constant = re.fullmatch(r"(\d+)'([bhd])(\w+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        if expression.startswith("\\"):
            return [self.name(expression)]
        select = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
        if select:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{i}]" for i in range(high, low + step, step)]
        if re.fullmatch(r"\w+", expression):
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{i}]" for i in range(high, low + step, step)]
            return [expression]
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    # Read the netlist and the cells' pin directions
    netlist = Netlist(args.netlist)
    outputs = output_pins(args.models)
    print(f"scan chains: {args.netlist}: module {', '.join(netlist.modules)}, {len(netlist.cells)} cells", flush=True)
    if len(netlist.modules) != 1:
        error(f"expected one flat module, found {len(netlist.modules)}")
    for statement in netlist.unparsed[:5]:
        error(f"unparsed statement: {statement[:120]}")
    if netlist.unparsed:
        error(f"{len(netlist.unparsed)} unparsed statements")

    # Map every net to its driver and its loads
    driver = {}
    loads = {}
    unknown_masters = set()
    for name, (master, pins) in netlist.cells.items():
        if master == "assign":
            master_outputs = {"X"}
        elif master in outputs:
            master_outputs = outputs[master]
        else:
            unknown_masters.add(master)
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in master_outputs:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for master in sorted(unknown_masters):
        error(f"no model for cell {master}")

    def master_of(name):
        return netlist.cells[name][0]

    def pin_net(name, pin):
        return netlist.cells[name][1].get(pin)

    # Trace a clock pin back to its port
    clock_cache = {}

    def clock_of(net):
        path = []
        while net not in clock_cache:
            path.append(net)
            if netlist.ports.get(net) == "input":
                clock_cache[net] = net
                break
            if net not in driver:
                clock_cache[net] = None
                break
            cell, _ = driver[net]
            master = master_of(cell)
            if BUFFER.match(master) or INVERTER.match(master) or master == "assign":
                net = pin_net(cell, "A")
            elif CLOCK_GATE.match(master):
                net = pin_net(cell, "CLK")
            else:
                clock_cache[net] = None
                break
        for step in path:
            clock_cache[step] = clock_cache[net]
        return clock_cache[net]

    # Trace a data pin back through buffers and inverters to its source
    def source_of(net):
        while net in driver:
            cell, pin = driver[net]
            master = master_of(cell)
            if BUFFER.match(master) or INVERTER.match(master) or master == "assign":
                net = pin_net(cell, "A")
            elif master in TIE:
                return TIE[master]
            else:
                return cell
        return net

    # Find the scan successors of a net through buffers and inverters
    def successors(net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append((net, inverted))
            for cell, pin in loads.get(net, []):
                master = master_of(cell)
                if (BUFFER.match(master) or master == "assign") and pin == "A":
                    pending.append((pin_net(cell, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pin_net(cell, "Y"), not inverted))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((cell, inverted))
        return found

    # First stages of the synchronizers: a flop inside a stoat_sync or
    # stoat_reset_sync whose data comes from a constant or another clock
    prefixes = sync_paths(args.design)
    first_stages = set()
    for name, (master, pins) in netlist.cells.items():
        if not FLOP.match(master) or not any(name.startswith(p + ".") for p in prefixes):
            continue
        source = source_of(pins.get("D"))
        if source is None:
            continue
        if source.startswith("1'b"):
            first_stages.add(name)
        elif source in netlist.cells and FLOP.match(master_of(source)):
            if clock_of(pin_net(source, "CLK")) != clock_of(pins.get("CLK")):
                first_stages.add(name)
    print(f"scan chains: {len(prefixes)} synchronizers, {len(first_stages)} first-stage flops", flush=True)
    if not first_stages:
        error("no synchronizer first stage found")

    # Follow each chain from its scan input
    on_chain = set()
    lengths = []
    inversions = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        expected_clock = "clk_fmt" if chain == FMT_CHAIN else "clk_core"
        if netlist.ports.get(port) != "input":
            error(f"chain {chain}: no input port {port}")
            lengths.append(0)
            inversions.append(False)
            continue
        flops = []
        inverted = False
        net = port
        end = None
        while end is None:
            found = successors(net, inverted)
            if len(found) != 1:
                after = flops[-1] if flops else port
                error(f"chain {chain}: {len(found)} scan successors after {after}: "
                      f"{', '.join(f for f, _ in found[:4]) or 'none'}")
                break
            target, inverted = found[0]
            if target.startswith("scan_out["):
                end = target
            elif target in on_chain:
                error(f"chain {chain}: {target} is reached twice")
                break
            else:
                flops.append(target)
                on_chain.add(target)
                clock = clock_of(pin_net(target, "CLK"))
                if clock != expected_clock:
                    error(f"chain {chain}: {target} is clocked by {clock}, not {expected_clock}")
                q_path = successors(pin_net(target, "Q"), inverted)
                qn_path = successors(pin_net(target, "Q_N"), not inverted) if pin_net(target, "Q_N") else []
                if qn_path and not q_path:
                    net, inverted = pin_net(target, "Q_N"), not inverted
                else:
                    net = pin_net(target, "Q")
        if end is not None and end != f"scan_out[{chain}]":
            error(f"chain {chain}: ends on {end}, not scan_out[{chain}]")
        if not flops:
            error(f"chain {chain}: holds no flop")
        elif flops[-1] in first_stages:
            error(f"chain {chain}: ends on the synchronizer first stage {flops[-1]}")
        lengths.append(len(flops))
        inversions.append(inverted)
        first = flops[0] if flops else "none"
        last = flops[-1] if flops else "none"
        print(f"scan chains: chain {chain}: {len(flops)} flops on {expected_clock}, "
              f"{'inverting' if inverted else 'not inverting'}, from {first} to {last}", flush=True)

    # Check that every flop shifts
    flops = [name for name, (master, _) in netlist.cells.items() if FLOP.match(master)]
    print(f"scan chains: {len(on_chain)} of {len(flops)} flops on the chains", flush=True)
    off_chain = sorted(set(flops) - on_chain)
    if off_chain:
        error(f"{len(off_chain)} flops on no chain, such as {', '.join(off_chain[:4])}")

    with open(args.plusargs, "w") as stream:
        for chain in range(CHAIN_COUNT):
            stream.write(f"+length{chain}={lengths[chain]}\n")
        stream.write(f"+inverted={sum(1 << c for c in range(CHAIN_COUNT) if inversions[c])}\n")

    if errors:
        print(f"scan chains: {len(errors)} errors", flush=True)
        sys.exit(1)
    print("scan chains: traced", flush=True)


main()
