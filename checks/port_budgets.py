#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : fill and result port budgets of the functional mode
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BUDGET_PS = 500.0
CLOCK = "clk"
GROUPS = ("fill_tvalid", "fill_tready", "fill_tuser[", "fill_tdata[",
          "result_valid", "result_ready", "result_data[")

# Commands that set no port delay, no exception and no constant on a path.
# Any other command fails the check until it is judged here.
PLAIN_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_driving_cell",
                  "set_load", "set_timing_derate"}

FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall"}
OBJECTS = re.compile(r"^\[(get_ports|get_clocks|get_pins) (?:\{([^{}\\]*)\}|([^\s{}\[\]\\]+))\]$")
UNITS = {"1ps": 1.0, "1ns": 1000.0}


class Unreadable(Exception):
    pass


def words(text):
    """Words of a command, with bracketed and braced groups kept whole."""
    found, current, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise Unreadable("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise Unreadable("unbalanced brackets")
    return found + ([current] if current else [])


def objects(word, kind):
    found = OBJECTS.match(word)
    if not found or found.group(1) != kind:
        raise Unreadable(f"'{word}' is not a {kind} list")
    return (found.group(2) or found.group(3)).split()


def delay(command):
    """One input or output delay as (ports, value, clock, edges, sides)."""
    value = float(command[1])
    clock, edges, sides, rest = None, set(), set(), command[2:]
    index = 0
    while index < len(rest) - 1:
        word = rest[index]
        if word == "-clock":
            names = objects(rest[index + 1], "get_clocks")
            if len(names) != 1:
                raise Unreadable(f"delay on {len(names)} clocks")
            clock = names[0]
            index += 2
            continue
        if word == "-reference_pin":
            objects(rest[index + 1], "get_pins")
            index += 2
            continue
        if word not in FLAGS:
            raise Unreadable(f"option '{word}' is not judged by this check")
        if word in ("-rise", "-fall"):
            edges.add(word[1:])
        elif word in ("-min", "-max"):
            sides.add(word[1:])
        index += 1
    if index != len(rest) - 1:
        raise Unreadable("no port list at the end")
    if "-clock_fall" in rest:
        clock = f"the falling edge of {clock}"
    return objects(rest[-1], "get_ports"), value, clock, edges or {"rise", "fall"}, sides or {"min", "max"}


def read_sdc(path, scale):
    """Every max delay by port and direction, and the clocks created."""
    delays, clocks, constants = {}, set(), set()
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            command = words(line)
            name = command[0]
            if name in ("set_input_delay", "set_output_delay"):
                ports, value, clock, edges, sides = delay(command)
                if "max" in sides:
                    kind = "input" if name == "set_input_delay" else "output"
                    for port in ports:
                        delays.setdefault((port, kind), []).append((value * scale, clock, edges))
            elif name == "create_clock" and "-name" in command:
                clocks.add(command[command.index("-name") + 1])
            elif name == "set_case_analysis":
                constants.update(objects(command[-1], "get_ports"))
            elif name not in PLAIN_COMMANDS:
                raise Unreadable(f"command {name} is not judged by this check")
        except (Unreadable, ValueError, IndexError) as error:
            raise Unreadable(f"{path} line {number} cannot be read ({error}): {line[:100]}")
    return delays, clocks, constants


def read_ports(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection":
        raise Unreadable(f"{path} has no port table header")
    ports = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path} line {number} cannot be read: {line}")
        ports.append(tuple(fields))
    missing = [group for group in GROUPS if not any(port.startswith(group) for port, _ in ports)]
    if missing:
        raise Unreadable(f"the design has no port {', '.join(group + ('*]' if group.endswith('[') else '') for group in missing)}")
    return ports


def read_scale(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "time":
            if fields[1] not in UNITS:
                raise Unreadable(f"time unit {fields[1]} is not judged by this check")
            return UNITS[fields[1]]
    raise Unreadable(f"{path} gives no time unit")


def judge(port, kind, found, constants):
    """The port's least max delay and what is wrong with it, if anything."""
    if port in constants:
        return None, "held constant by set_case_analysis"
    if not found:
        return None, f"no max {kind} delay"
    least = min(value for value, _, _ in found)
    others = sorted({str(clock) for _, clock, _ in found if clock != CLOCK})
    if others:
        return least, f"max {kind} delay on {', '.join(others)}, not {CLOCK}"
    edges = set().union(*(edges for _, _, edges in found))
    if edges != {"rise", "fall"}:
        return least, f"no max {kind} delay for the {({'rise', 'fall'} - edges).pop()} edge"
    if least < BUDGET_PS:
        return least, f"{kind} delay {least:.1f} ps under {BUDGET_PS:.0f} ps"
    return least, None


def main():
    parser = argparse.ArgumentParser(description="fill and result port budgets of the functional mode")
    parser.add_argument("--sdc", required=True, help="constraints as written back by the timer")
    parser.add_argument("--ports", required=True, help="fill and result ports of the design")
    parser.add_argument("--units", required=True, help="units report of the timer")
    options = parser.parse_args()

    try:
        scale = read_scale(options.units)
        ports = read_ports(options.ports)
        delays, clocks, constants = read_sdc(options.sdc, scale)
        if CLOCK not in clocks:
            raise Unreadable(f"the constraints create no clock {CLOCK}")
    except (OSError, Unreadable) as error:
        print(f"ports: FAIL {error}")
        return 1

    counts = {"fill": 0, "result": 0}
    faults, least = [], None
    for port, kind in ports:
        counts[port.split("_")[0]] += 1
        value, fault = judge(port, kind, delays.get((port, kind), []), constants)
        if value is not None and (least is None or value < least[0]):
            least = (value, port)
        if fault:
            faults.append(f"{port} {fault}")

    held = f"{counts['fill']} fill and {counts['result']} result ports"
    smallest = f"least {least[0]:.1f} ps ({least[1]})" if least else "no max delay found"
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"ports: FAIL {len(faults)} of the {held} under {BUDGET_PS:.0f} ps on {CLOCK} "
              f"or without a budget, {smallest}")
        return 1
    print(f"ports: PASS {held} at {BUDGET_PS:.0f} ps or more on {CLOCK}, {smallest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
