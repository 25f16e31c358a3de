#!/usr/bin/env python3
# ============================================================================
# eqcheck_failing.py : failing compare points of an eqcheck report
# ============================================================================
"""Print the verdict and the failing compare points of an eqcheck report.

With --expect, exit 1 unless the failing points are exactly the data pins of
the named registers and none is left undecided. With --within, some of them
will do, since a proof between two netlists stops at its first difference.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect", nargs="+", default=[], help="register instance")
    parser.add_argument("--within", nargs="+", default=[], help="register instance")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"eqcheck_failing: no report: {error}")

    diagnosis = report.get("diagnosis") or {}
    failing = [point["candidate"] for point in diagnosis.get("failing", [])]
    found = diagnosis.get("failing_found", len(failing))
    undecided = diagnosis.get("undecided", 0)
    wall = (report.get("resources") or {}).get("wall_s")
    took = f" in {wall:.1f} s" if isinstance(wall, (int, float)) else ""
    print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}){took}: {report.get('why')}")
    for difference in report.get("comparison", {}).get("differences", []):
        print(f"  output {difference['candidate']} differs in frame {difference.get('frames')}")
    print(f"  {found} failing points, {undecided} undecided")
    for point in failing:
        print(f"  failing {point}")

    if args.expect:
        expected = {f"{name}:data" for name in args.expect}
        if found != len(failing) or undecided or set(failing) != expected:
            print(f"eqcheck_failing: expected exactly {', '.join(sorted(expected))}")
            return 1
    if args.within:
        allowed = {f"{name}:data" for name in args.within}
        if found != len(failing) or undecided or not failing or not set(failing) <= allowed:
            print(f"eqcheck_failing: expected some of {', '.join(sorted(allowed))} alone")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
