#!/usr/bin/env python3
# ============================================================================
# timing_report.py : verdict on the flat timing of the block
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "setup_worst_slack_ps", "hold_worst_slack_ps")


def read_figures(path):
    figures = {}
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0] != "figure\tvalue":
        raise ValueError("no figure table header")
    for line in lines[1:]:
        name, value = line.split("\t")
        figures[name] = float(value)
    for name in FIGURES:
        if name not in figures or not math.isfinite(figures[name]):
            raise ValueError(f"no figure {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="verdict on the flat timing of the block")
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:FIGURES, one for each session")
    options = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
          f"{'setup worst':>12} {'hold worst':>11}  (ps)")
    faults, worst = [], {}
    for run in options.runs:
        mode, corner, path = run.split(":", 2)
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"{mode:6} {corner:6} no figures: {error}")
            faults.append(f"{mode} {corner} has no figures")
            continue
        print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} "
              f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f} "
              f"{figures['setup_worst_slack_ps']:12.1f} {figures['hold_worst_slack_ps']:11.1f}")
        for side in ("setup", "hold"):
            value = figures[f"{side}_worst_slack_ps"]
            if value < 0:
                faults.append(f"{side} {mode} {corner}")
            if side not in worst or value < worst[side][0]:
                worst[side] = (value, f"{mode} {corner}")

    summary = ", ".join(f"worst {side} slack {value:.1f} ps ({where})" for side, (value, where) in worst.items())
    if faults:
        print(f"flat timing: FAIL {summary}; missed: {', '.join(faults)}")
        return 1
    print(f"flat timing: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
