#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : port budgets of the functional mode
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BUDGET_PS = 500.0
CLOCK = "clk"
BUDGETS = (("fill_", BUDGET_PS, CLOCK), ("result_", BUDGET_PS, CLOCK))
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
    """Every max and min delay by port and direction, the clocks created and
    the ports that they are created on."""
    delays, minimums, clocks, constants, sources = {}, {}, set(), set(), set()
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
                kind = "input" if name == "set_input_delay" else "output"
                for port in ports:
                    if "max" in sides:
                        delays.setdefault((port, kind), []).append((value * scale, clock, edges))
                    if "min" in sides:
                        minimums.setdefault((port, kind), []).append((value * scale, clock, edges))
            elif name == "create_clock" and "-name" in command:
                clocks.add(command[command.index("-name") + 1])
                if command[-1].startswith("[get_ports"):
                    sources.update(objects(command[-1], "get_ports"))
            elif name == "set_case_analysis":
                constants.update(objects(command[-1], "get_ports"))
            elif name not in PLAIN_COMMANDS:
                raise Unreadable(f"command {name} is not judged by this check")
        except (Unreadable, ValueError, IndexError) as error:
            raise Unreadable(f"{path} line {number} cannot be read ({error}): {line[:100]}")
    return delays, minimums, clocks, constants, sources


def read_budget(text):
    """A budget given as PREFIX=PS:CLOCK."""
    try:
        prefix, rest = text.split("=", 1)
        value, clock = rest.split(":", 1)
        return prefix, float(value), clock
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not PREFIX=PS:CLOCK")


def read_ports(path, budgets):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection":
        raise Unreadable(f"{path} has no port table header")
    ports = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path} line {number} cannot be read: {line}")
        ports.append(tuple(fields))
    groups = GROUPS + tuple(prefix for prefix, _, _ in budgets if prefix not in GROUPS)
    missing = [group for group in groups if not any(port.startswith(group) for port, _ in ports)]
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


def judge(port, kind, found, constants, budget, clock):
    """The port's least max delay and what is wrong with it, if anything."""
    if port in constants:
        return None, "held constant by set_case_analysis"
    if not found:
        return None, f"no max {kind} delay"
    least = min(value for value, _, _ in found)
    others = sorted({str(other) for _, other, _ in found if other != clock})
    if others:
        return least, f"max {kind} delay on {', '.join(others)}, not {clock}"
    edges = set().union(*(edges for _, _, edges in found))
    if edges != {"rise", "fall"}:
        return least, f"no max {kind} delay for the {({'rise', 'fall'} - edges).pop()} edge"
    if least < budget:
        return least, f"{kind} delay {least:.1f} ps under {budget:.0f} ps"
    return least, None


def judge_minimum(kind, found, clock, limit):
    """What is wrong with the port's min delays, if anything. A min delay
    above the limit would take hold time from outside that is not there."""
    if not found:
        return f"no min {kind} delay"
    others = sorted({str(other) for _, other, _ in found if other != clock})
    if others:
        return f"min {kind} delay on {', '.join(others)}, not {clock}"
    edges = set().union(*(edges for _, _, edges in found))
    if edges != {"rise", "fall"}:
        return f"no min {kind} delay for the {({'rise', 'fall'} - edges).pop()} edge"
    largest = max(value for value, _, _ in found)
    if largest > limit:
        return f"min {kind} delay {largest:.1f} ps over {limit:.0f} ps"
    return None


def budget_of(port, budgets):
    """The budget of the longest prefix that the port starts with."""
    found = [budget for budget in budgets if port.startswith(budget[0])]
    return max(found, key=lambda budget: len(budget[0])) if found else None


def main():
    parser = argparse.ArgumentParser(description="port budgets of the functional mode")
    parser.add_argument("--sdc", required=True, help="constraints as written back by the timer")
    parser.add_argument("--ports", required=True, help="judged ports of the design")
    parser.add_argument("--units", required=True, help="units report of the timer")
    parser.add_argument("--budget", action="append", type=read_budget, default=[],
                        help="PREFIX=PS:CLOCK, least max delay of the ports that start with PREFIX "
                             "(fill_ and result_ at 500 ps on clk where none is given)")
    parser.add_argument("--min-limit", type=float, help="largest min delay allowed on a judged port, in ps")
    options = parser.parse_args()
    budgets = options.budget or list(BUDGETS)

    try:
        scale = read_scale(options.units)
        ports = read_ports(options.ports, budgets)
        delays, minimums, clocks, constants, sources = read_sdc(options.sdc, scale)
        wanted = sorted({clock for _, _, clock in budgets})
        absent = [clock for clock in wanted if clock not in clocks]
        if absent:
            raise Unreadable(f"the constraints create no clock {', '.join(absent)}")
    except (OSError, Unreadable) as error:
        print(f"ports: FAIL {error}")
        return 1

    counts = {prefix: 0 for prefix, _, _ in budgets}
    faults, least = [], None
    for port, kind in ports:
        if port in sources:
            continue
        budget = budget_of(port, budgets)
        if budget is None:
            faults.append(f"{port} has no budget given to this check")
            continue
        prefix, value_ps, clock = budget
        counts[prefix] += 1
        value, fault = judge(port, kind, delays.get((port, kind), []), constants, value_ps, clock)
        if value is not None and (least is None or value - value_ps < least[0] - least[2]):
            least = (value, port, value_ps)
        if fault:
            faults.append(f"{port} {fault}")
        if options.min_limit is not None and port not in constants:
            fault = judge_minimum(kind, minimums.get((port, kind), []), clock, options.min_limit)
            if fault:
                faults.append(f"{port} {fault}")

    names = [f"{number} {prefix.rstrip('_')}" for prefix, number in counts.items()]
    held = f"{', '.join(names[:-1])} and {names[-1]} ports" if len(names) > 1 else f"{names[0]} ports"
    if len({(value, clock) for _, value, clock in budgets}) == 1:
        _, value_ps, clock = budgets[0]
        bar = f"{value_ps:.0f} ps or more on {clock}"
        smallest = f"least {least[0]:.1f} ps ({least[1]})" if least else "no max delay found"
    else:
        bar = "their budgets (" + ", ".join(f"{prefix.rstrip('_')} {value:.0f} ps on {clock}"
                                            for prefix, value, clock in budgets) + ")"
        smallest = (f"least margin {least[0] - least[2]:.1f} ps ({least[1]}, {least[0]:.1f} ps)"
                    if least else "no max delay found")
    if options.min_limit is not None:
        bar += f", min delays at most {options.min_limit:.0f} ps"
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"ports: FAIL {len(faults)} faults on the {held}, against {bar}, {smallest}")
        return 1
    print(f"ports: PASS {held} at {bar}, {smallest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
