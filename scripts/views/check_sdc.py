#!/usr/bin/env python3
"""Standalone SDC check"""

import argparse
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_timing_derate",
    "set_load", "set_driving_cell", "set_drive", "set_input_transition", "set_max_transition",
    "set_max_fanout", "set_max_capacitance", "set_units",
}
QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
    "get_lib_pins", "list", "current_design", "all_inputs", "all_outputs", "all_clocks",
}
# Tcl that a plain SDC reader would not take, outside the braces of a name
SCRIPTING = re.compile(r"\b(source|proc|eval|expr|info|if|foreach|for|while|set|namespace|upvar|uplevel|global|variable)\b|::|env\(")


def fail(message):
    print(f"check_sdc: FAIL {message}")
    sys.exit(1)


def statements(path):
    """Join continued lines and drop comments"""
    joined = []
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text:
                joined.append((number, text))
    if pending:
        fail(f"{path}: the last statement ends in a continuation")
    return joined


def check(path):
    found = statements(path)
    if not found:
        fail(f"{path} holds no statement")
    counts = {}
    for number, text in found:
        command = text.split()[0]
        if command not in COMMANDS:
            fail(f"{path}:{number}: {command} is not a plain SDC command")
        if "$" in text:
            fail(f"{path}:{number}: '$' in: {text[:120]}")
        # Names in braces may hold brackets, so look at commands outside them
        unbraced = re.sub(r"\{[^{}]*\}", "{}", text)
        if "{" in unbraced.replace("{}", "") or "}" in unbraced.replace("{}", ""):
            fail(f"{path}:{number}: nested or unbalanced braces")
        if ";" in unbraced:
            fail(f"{path}:{number}: more than one command on a line")
        if unbraced.count("[") != unbraced.count("]"):
            fail(f"{path}:{number}: unbalanced brackets")
        for query in re.findall(r"\[\s*([^\s\]]+)", unbraced):
            if query not in QUERIES:
                fail(f"{path}:{number}: [{query} is not an object query")
        scripting = SCRIPTING.search(unbraced)
        if scripting:
            fail(f"{path}:{number}: '{scripting.group(0)}' in: {text[:120]}")
        counts[command] = counts.get(command, 0) + 1
    for required in ("create_clock", "set_input_delay", "set_output_delay"):
        if required not in counts:
            fail(f"{path} has no {required}")
    summary = ", ".join(f"{command} {count}" for command, count in sorted(counts.items()))
    print(f"check_sdc: {path}: {len(found)} statements ({summary})")
    return found


def ports(text):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.extend(group.strip("{}").split())
    return names


def write_model_sdc(found, path):
    """Drop the driving cells of the clock ports"""
    clock_ports = set()
    for _, text in found:
        if text.startswith("create_clock"):
            clock_ports.update(ports(text))
    if not clock_ports:
        fail("no clock port found")
    dropped = 0
    with open(path, "w") as stream:
        stream.write("# Constraints for the timing model, written by scripts/views/check_sdc.py\n")
        stream.write("# from the standalone functional SDC, without the clock ports' driving cells\n")
        for _, text in found:
            if text.startswith("set_driving_cell"):
                named = set(ports(text))
                if not named:
                    fail(f"set_driving_cell on no port: {text[:120]}")
                if named <= clock_ports:
                    dropped += 1
                    continue
                if named & clock_ports:
                    fail(f"set_driving_cell names clock and data ports together: {text[:120]}")
            stream.write(text + "\n")
    if dropped != len(clock_ports):
        fail(f"{dropped} driving cells dropped for {len(clock_ports)} clock ports")
    print(f"check_sdc: {path}: driving cells of {', '.join(sorted(clock_ports))} left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--model", help="write the timing model's SDC here")
    arguments = parser.parse_args()
    found = check(arguments.sdc)
    if arguments.model:
        write_model_sdc(found, arguments.model)
    print("check_sdc: PASS")


if __name__ == "__main__":
    main()
