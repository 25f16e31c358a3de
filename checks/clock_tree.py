#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : insertion delay and skew across the hierarchy
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
OFFSET_LIMIT_PS = 100.0


def read_sinks(path):
    """Sinks and lane clock pins of each clock, as (kind, pin, late, early)."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0] != "clock\tkind\tpin\tlate_ps\tearly_ps":
        raise ValueError(f"{path} has no sink table header")
    sinks, pins = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("register", "sram", "lane_pin"):
            raise ValueError(f"{path} line {number} cannot be read")
        late, early = float(fields[3]), float(fields[4])
        if not (math.isfinite(late) and math.isfinite(early)):
            raise ValueError(f"{path} line {number}: {fields[2]} has no clock arrival")
        table = pins if fields[1] == "lane_pin" else sinks
        table.setdefault(fields[0], []).append((fields[1], fields[2], late, early))
    return sinks, pins


def part(sink):
    """Top registers, lane registers or lane SRAMs."""
    kind, pin = sink[0], sink[1]
    if not pin.startswith("u_lane_"):
        return "top SRAMs" if kind == "sram" else "top registers"
    return "lane SRAMs" if kind == "sram" else "lane registers"


def middle(sink):
    return (sink[2] + sink[3]) / 2


# The insertion delay is the latest late arrival. The skew is the spread of
# the sinks' arrivals taken midway between early and late, as the port
# budgets count them, so that the derates are not counted again.
def figures(sinks):
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=middle)
    highest = max(sinks, key=middle)
    return {
        "sinks": len(sinks),
        "insertion": latest[2],
        "latest": latest[1],
        "earliest": earliest[1],
        "highest": highest[1],
        "skew": middle(highest) - middle(earliest),
        "mean": sum(middle(sink) for sink in sinks) / len(sinks),
        "low": middle(earliest),
        "high": middle(highest),
    }


def lane_table(sinks, pins):
    """Arrival at each lane's clock pin and the spread of its sinks behind it."""
    print(f"{'lane pin':14} {'at pin':>8} {'inside, from':>13} {'to':>8}  (ps, midway)")
    for pin in sorted(pins, key=lambda pin: pin[1]):
        lane = pin[1].split("/")[0] + "/"
        inside = [middle(sink) - middle(pin) for sink in sinks if sink[1].startswith(lane)]
        if inside:
            print(f"{pin[1]:14} {middle(pin):8.1f} {min(inside):13.1f} {max(inside):8.1f}")


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew across the hierarchy")
    parser.add_argument("--sinks", required=True, help="sink table of the flat session at SS")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--balanced", default="axi_clk", help="clock balanced to the main one")
    parser.add_argument("--srams", type=int, help="SRAM clock pins that the main clock must reach")
    options = parser.parse_args()

    try:
        sinks, pins = read_sinks(options.sinks)
    except (OSError, ValueError) as error:
        print(f"clock tree: FAIL {error}")
        return 1

    faults, results = [], {}
    print(f"{'clock':8} {'part':15} {'sinks':>6} {'earliest':>9} {'latest':>9} {'spread':>8}  (ps, midway)")
    for clock in (options.clock, options.balanced):
        if not sinks.get(clock):
            print(f"clock tree: FAIL no sinks of {clock} in {options.sinks}")
            return 1
        results[clock] = figures(sinks[clock])
        parts = {}
        for sink in sinks[clock]:
            parts.setdefault(part(sink), []).append(sink)
        for name in ("top registers", "top SRAMs", "lane registers", "lane SRAMs"):
            if name in parts:
                found = figures(parts[name])
                print(f"{clock:8} {name:15} {found['sinks']:6} {found['low']:9.1f} {found['high']:9.1f} "
                      f"{found['skew']:8.1f}")

    if pins.get(options.clock):
        print()
        lane_table(sinks[options.clock], pins[options.clock])

    print()
    for clock, found in results.items():
        print(f"{clock}: insertion delay {found['insertion']:.1f} ps at {found['latest']}")
        print(f"{clock}: skew {found['skew']:.1f} ps, from {found['earliest']} to {found['highest']}")
        if found["insertion"] > INSERTION_LIMIT_PS:
            faults.append(f"{clock} insertion {found['insertion']:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
        if found["skew"] > SKEW_LIMIT_PS:
            faults.append(f"{clock} skew {found['skew']:.1f} ps over {SKEW_LIMIT_PS:.0f}")
    # A gated SRAM pin that the clock does not reach through its gate is missing
    # from the sink table, so the pins are counted.
    if options.srams is not None:
        reached = len({sink[1] for sink in sinks[options.clock] if sink[0] == "sram"})
        print(f"{options.clock}: {reached} SRAM clock pins reached")
        if reached != options.srams:
            faults.append(f"{options.clock} reaches {reached} SRAM clock pins, not {options.srams}")
    offset = results[options.balanced]["mean"] - results[options.clock]["mean"]
    print(f"{options.balanced}: mean insertion {offset:+.1f} ps from {options.clock}'s")
    if abs(offset) > OFFSET_LIMIT_PS:
        faults.append(f"{options.balanced} mean {offset:+.1f} ps from {options.clock}, over {OFFSET_LIMIT_PS:.0f}")

    main_clock = results[options.clock]
    summary = (f"{options.clock} insertion {main_clock['insertion']:.1f} ps, skew {main_clock['skew']:.1f} ps; "
               f"{options.balanced} insertion {results[options.balanced]['insertion']:.1f} ps, "
               f"skew {results[options.balanced]['skew']:.1f} ps, offset {offset:+.1f} ps")
    if faults:
        print(f"clock tree: FAIL {summary}; {'; '.join(faults)}")
        return 1
    print(f"clock tree: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
