#!/usr/bin/env python3
# ============================================================================
# sram_enables.py : verdict on the timing of the SRAM clock gates' enables
# ============================================================================
# Reads the gate tables of the flat timing sessions (flat_timing.tcl with
# CHECKS_GATES): the setup slack of each gate's enable at SS and its hold
# slack at FF, beside the macro's chip enable. Every macro must have its
# gate, every enable must be timed, and no slack may be negative.

import argparse
import math
import sys
from pathlib import Path

HEADER = ["macro", "gate", "ena_setup_ps", "ena_hold_ps", "ce_in_setup_ps", "ce_in_hold_ps"]
UNTIMED = 1e20      # the timer's slack of a pin that no check reaches


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: no gate table header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        rows[fields[0]] = fields
    return rows


def slack(value, what, faults):
    try:
        number = float(value)
    except ValueError:
        faults.append(f"{what} has no slack ({value})")
        return None
    if not math.isfinite(number) or abs(number) >= UNTIMED:
        faults.append(f"{what} is not timed")
        return None
    if number < 0:
        faults.append(f"{what} misses by {-number:.1f} ps")
    return number


def main():
    parser = argparse.ArgumentParser(description="verdict on the timing of the SRAM clock gates' enables")
    parser.add_argument("--setup", required=True, help="gate table of the functional session at SS")
    parser.add_argument("--hold", required=True, help="gate table of the functional session at FF")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM macros")
    options = parser.parse_args()

    try:
        setup = read_table(options.setup)
        hold = read_table(options.hold)
    except (OSError, ValueError) as error:
        print(f"enables: FAIL {error}")
        return 1

    faults = []
    for name, table in (("SS", setup), ("FF", hold)):
        if len(table) != options.expect:
            faults.append(f"the {name} table holds {len(table)} macros, not {options.expect}")
    missing = sorted(set(setup) ^ set(hold))
    if missing:
        faults.append(f"{len(missing)} macros in one table only, such as {missing[0]}")

    print(f"{'macro':44} {'ENA setup SS':>12} {'ENA hold FF':>12} {'ce_in setup SS':>15} {'ce_in hold FF':>14}  (ps)")
    figures = {"ena_setup": [], "ena_hold": [], "ce_setup": []}
    for macro in sorted(set(setup) & set(hold)):
        late, early = setup[macro], hold[macro]
        if late[1] == "-" or early[1] == "-":
            faults.append(f"{macro} has no clock gate beside it")
            continue
        values = (slack(late[2], f"{late[1]}/ENA setup at SS", faults),
                  slack(early[3], f"{early[1]}/ENA hold at FF", faults),
                  slack(late[4], f"{macro}/ce_in setup at SS", faults),
                  slack(early[5], f"{macro}/ce_in hold at FF", faults))
        text = ["-" if value is None else f"{value:+.1f}" for value in values]
        print(f"{macro:44} {text[0]:>12} {text[1]:>12} {text[2]:>15} {text[3]:>14}")
        for key, value in zip(("ena_setup", "ena_hold", "ce_setup"), values):
            if value is not None:
                figures[key].append(value)

    def span(values):
        return f"{min(values):+.1f} to {max(values):+.1f} ps" if values else "none"

    summary = (f"{len(setup)} SRAM gates, enable setup at SS {span(figures['ena_setup'])}, "
               f"hold at FF {span(figures['ena_hold'])}")
    if faults:
        for fault in faults:
            print(f"  fault: {fault}")
        print(f"enables: FAIL {summary}; {faults[0]}")
        return 1
    print(f"enables: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
