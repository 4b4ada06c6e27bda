#!/usr/bin/env python3
"""Timing model against flat timing"""

import argparse
import re
import sys

CLASSES = ("setup", "hold", "clock_to_output", "clock_tree")

# Tolerance of each arc class, in ns and as a fraction of the flat figure
# Setup, hold and the clock tree paths are taken by the same engine from the
# same netlist, wires and slews, so only the Liberty file's 10 fs resolution
# separates them. 5 ps is a tenth of the 50 ps hold uncertainty.
# Clock-to-output also carries the model's load table, which lumps the port
# wire into the pin capacitance and is interpolated between seven loads,
# while flat timing drives the wire's RC network.
TOLERANCES = {
    "setup": (0.005, 0.0),
    "hold": (0.005, 0.0),
    "clock_to_output": (0.005, 0.01),
    "clock_tree": (0.005, 0.0),
}
HEADER = re.compile(r"^# stoat_img (flat|derated|model) timing at the (\w+) corner$")


def fail(message):
    print(f"compare_models: FAIL {message}")
    sys.exit(1)


def read_table(path, side):
    """Return the corner and the figures of one table"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        fail(f"{path}:1: not a timing table header: {lines[0][:80]}")
    if header.group(1) != side:
        fail(f"{path} holds the {header.group(1)} side, not the {side} side")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in CLASSES:
            fail(f"{path}:{number}: can't parse: {line[:80]}")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: {fields[4]} is not a number")
        key = tuple(fields[:4])
        if key in figures:
            fail(f"{path}:{number}: {' '.join(key)} appears twice")
        figures[key] = value
    for name in CLASSES:
        if not any(key[0] == name for key in figures):
            fail(f"{path} has no {name} figure")
    return header.group(2), figures


def compare(flat_path, model_path):
    """Return the corner, the failing arcs and the worst arc of each class"""
    corner, flat = read_table(flat_path, "flat")
    model_corner, model = read_table(model_path, "model")
    if corner != model_corner:
        fail(f"{flat_path} is at the {corner} corner and {model_path} at the {model_corner} corner")
    failures = []
    for key in sorted(set(flat) - set(model)):
        failures.append((key, f"flat {flat[key]:.5f} ns, no arc in the model"))
    for key in sorted(set(model) - set(flat)):
        failures.append((key, f"model {model[key]:.5f} ns, no flat path"))
    worst = {}
    for key in sorted(set(flat) & set(model)):
        absolute, relative = TOLERANCES[key[0]]
        limit = max(absolute, relative * abs(flat[key]))
        difference = model[key] - flat[key]
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][1]):
            worst[key[0]] = (key, difference, flat[key], model[key], limit)
        if abs(difference) > limit:
            failures.append((key, f"flat {flat[key]:.5f} ns, model {model[key]:.5f} ns, "
                             f"difference {difference * 1000:+.1f} ps, limit {limit * 1000:.1f} ps"))
    return corner, failures, worst, len(flat)


def judge(arguments):
    if len(arguments.tables) % 2:
        fail("the tables must come in flat and model pairs")
    failures = []
    for flat_path, model_path in zip(arguments.tables[::2], arguments.tables[1::2]):
        corner, corner_failures, worst, count = compare(flat_path, model_path)
        print(f"compare_models: {corner} corner, {count} flat figures")
        for name in CLASSES:
            if name not in worst:
                print(f"compare_models: {corner} {name}: no arc in both tables")
                continue
            key, difference, flat, model, limit = worst[name]
            print(f"compare_models: {corner} {name:<15} worst {difference * 1000:+7.1f} ps "
                  f"at {key[2]} {key[3]} ({key[1]}), flat {flat:.3f} ns, model {model:.3f} ns, "
                  f"limit {limit * 1000:.1f} ps")
        for key, text in corner_failures:
            print(f"compare_models: {corner} {' '.join(key)} out of tolerance: {text}")
            failures.append((corner, key))

    if arguments.expect_failure:
        expected = tuple(arguments.expect_failure.split(":"))
        found = [key for _, key in failures]
        if found == [expected]:
            print(f"compare_models: PASS the altered arc {' '.join(expected)} is caught, and no other")
            return
        fail(f"expected exactly {' '.join(expected)} out of tolerance, found {len(found)} arcs: "
             + ", ".join(" ".join(key) for key in found[:5]))
    if failures:
        fail(f"{len(failures)} arcs out of tolerance")
    print("compare_models: PASS")


def margins(arguments):
    """Report what the derate adds to the model's arcs, worst pin of each class"""
    if len(arguments.tables) % 2:
        fail("the tables must come in derated and model pairs")
    lines = []
    for derated_path, model_path in zip(arguments.tables[::2], arguments.tables[1::2]):
        corner, derated = read_table(derated_path, "derated")
        model_corner, model = read_table(model_path, "model")
        if corner != model_corner:
            fail(f"{derated_path} is at the {corner} corner and {model_path} at the {model_corner} corner")
        if set(derated) != set(model):
            fail(f"{derated_path} and {model_path} hold different arcs")
        for name in CLASSES:
            keys = [key for key in derated if key[0] == name]
            key = max(keys, key=lambda key: derated[key] - model[key])
            margin = derated[key] - model[key]
            lines.append(f"{corner} {name} {margin:.5f} {key[1]} {key[2]} {key[3]}")
            print(f"compare_models: {corner} {name:<15} derate adds {margin * 1000:+7.1f} ps at worst, "
                  f"at {key[2]} {key[3]} ({key[1]}), derated {derated[key]:.3f} ns, model {model[key]:.3f} ns")
    with open(arguments.output, "w") as stream:
        stream.write("# corner class margin_ns clock pin edge\n")
        stream.write("\n".join(lines) + "\n")


def alter(arguments):
    """Shift the values of one arc table of a model"""
    pin = timing_type = table = None
    changed = 0
    lines = []
    with open(arguments.model) as stream:
        for line in stream:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin, timing_type, table = match.group(1), None, None
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing_type = match.group(1)
            match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
            if match:
                table = match.group(1)
            match = re.match(r'(\s*values\(")([^"]+)("\).*)', line, re.S)
            if match and (pin, timing_type, table) == (arguments.pin, arguments.timing_type, arguments.table):
                values = [float(value) + arguments.add for value in match.group(2).split(",")]
                line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                changed += 1
            lines.append(line)
    if changed != 1:
        fail(f"{arguments.model}: {changed} tables match {arguments.pin} {arguments.timing_type} {arguments.table}")
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print(f"compare_models: {arguments.output}: {arguments.pin} {arguments.timing_type} "
          f"{arguments.table} shifted by {arguments.add:+.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judge_parser = commands.add_parser("judge", help="compare flat and model tables")
    judge_parser.add_argument("tables", nargs="+", help="flat and model tables, a pair for each corner")
    judge_parser.add_argument("--expect-failure", metavar="CLASS:CLOCK:PIN:EDGE",
                              help="pass only if exactly this arc is out of tolerance")
    margins_parser = commands.add_parser("margins", help="report what the derate adds to the arcs")
    margins_parser.add_argument("output")
    margins_parser.add_argument("tables", nargs="+", help="derated and model tables, a pair for each corner")
    alter_parser = commands.add_parser("alter", help="write a model with one arc shifted")
    alter_parser.add_argument("model")
    alter_parser.add_argument("output")
    alter_parser.add_argument("--pin", required=True)
    alter_parser.add_argument("--timing-type", required=True)
    alter_parser.add_argument("--table", required=True)
    alter_parser.add_argument("--add", type=float, required=True, help="shift in ns")
    arguments = parser.parse_args()
    if arguments.command == "judge":
        judge(arguments)
    elif arguments.command == "margins":
        margins(arguments)
    else:
        alter(arguments)


if __name__ == "__main__":
    main()
