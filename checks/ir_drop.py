#!/usr/bin/env python3
# ============================================================================
# ir_drop.py : static IR drop of both levels added up by rail
# ============================================================================

import argparse
import json
import math
import re
import sys

TOTAL_LIMIT_PCT = 3.0
DROP = re.compile(r"^\s*(-?[0-9.]+(?:e-?[0-9]+)?) %")


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def level_drops(path):
    """Worst drop of a level and the drop of each rail, from its sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures")
    if not isinstance(figures, dict) or not number(figures.get("ir_drop_pct")):
        raise ValueError(f"{path} gives no ir_drop_pct")

    rails = {}
    check = report.get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: the drop of {name} cannot be read from '{item.get('text')}'")
        rails[name[len("drop/"):]] = float(found.group(1))
    return float(figures["ir_drop_pct"]), rails, report.get("verdict", "unknown")


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels added up by rail")
    parser.add_argument("--lane", required=True, help="sign-off report of the lane")
    parser.add_argument("--block", required=True, help="sign-off report of the top level")
    parser.add_argument("--lane-limit", type=float, help="drop allowed in the lane on each rail, in %%")
    parser.add_argument("--top-limit", type=float, help="drop allowed in the top on each rail, in %%")
    options = parser.parse_args()

    levels = {}
    for name, path in (("lane", options.lane), ("top", options.block)):
        try:
            levels[name] = level_drops(path)
        except (OSError, ValueError) as error:
            print(f"ir drop: FAIL {name}: {error}")
            return 1

    for name, (worst, rails, verdict) in levels.items():
        by_rail = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items()))
        print(f"{name:5} worst rail {worst:.3f}% ({by_rail or 'no rail given'}), sign-off verdict {verdict}")

    # Rails are added where both reports give them. Otherwise each level's
    # worst rail stands for every rail, which bounds each sum from above.
    lane_rails, top_rails = levels["lane"][1], levels["top"][1]
    if lane_rails and set(lane_rails) == set(top_rails):
        totals = {rail: lane_rails[rail] + top_rails[rail] for rail in sorted(lane_rails)}
    else:
        print("note: the reports give no common rails, so the worst rails are added")
        totals = {"worst rails": levels["lane"][0] + levels["top"][0]}

    faults = [rail for rail, total in totals.items() if total > TOTAL_LIMIT_PCT]
    figure = ", ".join(f"{rail} {total:.3f}%" for rail, total in totals.items())

    # Each level against its own share of the drop, rail by rail where its
    # report gives the rails and on its worst rail otherwise
    bars, shares = [f"at most {TOTAL_LIMIT_PCT:.0f}% per rail"], []
    for name, limit in (("lane", options.lane_limit), ("top", options.top_limit)):
        if limit is None:
            continue
        bars.append(f"{name} at most {limit:.1f}%")
        worst, rails, _ = levels[name]
        for rail, value in sorted(rails.items()) or [("worst rail", worst)]:
            if value > limit:
                shares.append(f"{name} {rail} {value:.3f}% over {limit:.1f}%")

    if faults or shares:
        over = [f"over {TOTAL_LIMIT_PCT:.0f}% per rail: {', '.join(faults)}"] if faults else []
        print(f"ir drop: FAIL {figure}, {'; '.join(over + shares)}")
        return 1
    print(f"ir drop: PASS {figure}, lane and top added, {', '.join(bars)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
