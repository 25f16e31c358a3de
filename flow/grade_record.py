#!/usr/bin/env python3
# ============================================================================
# grade_record.py : tables of the speed grade run record
# ============================================================================
"""Print the comparison tables of the 1100 MHz grade and the 1000 MHz
revision, as reStructuredText, from the sign-off reports, the final DEFs and
the paths-by-class reports of the four levels."""

import argparse
import json
import re
from collections import Counter

LEVELS = [("nts_lane", "lane, 1000 MHz"), ("nts_lane_1100", "lane, 1100 MHz"),
          ("nts_eco2", "top, 1000 MHz (ECO 2)"), ("nts_1100", "top, 1100 MHz")]
SKIP = ("TAPCELL", "FILLER", "DECAP")


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [title, "", line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out += [line, ""]
    return "\n".join(out)


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return re.findall(r"^\s*- (\S+) (\S+)", section, re.M)


def cell_counts(path):
    vts, hold, delay, clock = Counter(), 0, 0, 0
    for name, master in components(path):
        if master.startswith(SKIP) or not master.endswith(("_R", "_L", "_SL")):
            continue
        vts[master.rsplit("_", 1)[1]] += 1
        if name.startswith("hold"):
            hold += 1
        if master.startswith("HB"):
            delay += 1
        if name.startswith("clkbuf") or "_extra_" in name or "_delay_" in name or name.startswith("clk"):
            clock += 1
    return vts, hold, delay, clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff-runs")
    parser.add_argument("--flow", default="build/flow")
    options = parser.parse_args()
    reports = {level: json.load(open(f"{options.runs}/{level}/report.json")) for level, _ in LEVELS}

    rows = []
    for level, label in LEVELS:
        f = reports[level]["figures"]
        row = [label, reports[level]["verdict"]]
        for corner in ("SS", "TT", "FF"):
            row += [f"{1000 * f[f'setup_slack_func_{corner}_ns']:+.1f}", f"{1000 * f[f'hold_slack_func_{corner}_ns']:+.1f}"]
        rows.append(row)
    print(table("Slack in the functional mode, ps (sign-off reports)",
                ["level", "verdict", "setup SS", "hold SS", "setup TT", "hold TT", "setup FF", "hold FF"], rows))

    rows = []
    totals = {}
    for level, label in LEVELS:
        vts, hold, delay, clock = cell_counts(f"{options.flow}/{level}/final.def")
        cells = sum(vts.values())
        totals[level] = vts
        rows.append([label, cells] + [f"{vts[v]} ({100 * vts[v] / cells:.1f}%)" for v in ("R", "L", "SL")]
                    + [hold, delay, clock])
    for lane, top, label in (("nts_lane", "nts_eco2", "block, 1000 MHz"), ("nts_lane_1100", "nts_1100", "block, 1100 MHz")):
        whole = Counter()
        for vt in ("R", "L", "SL"):
            whole[vt] = 8 * totals[lane][vt] + totals[top][vt]
        cells = sum(whole.values())
        rows.append([label, cells] + [f"{whole[v]} ({100 * whole[v] / cells:.1f}%)" for v in ("R", "L", "SL")]
                    + ["", "", ""])
    print(table("Standard cells by threshold voltage (final DEFs, without taps and fillers; the block counts eight lanes and the top)",
                ["level", "cells", "RVT", "LVT", "SLVT", "hold buffers", "delay cells", "clock cells"], rows))

    rows = []
    for level, label in LEVELS:
        f = reports[level]["figures"]
        arrivals = [f"{1000 * f[f'clock_arrival_clk_func_{c}_ns']:.1f}" for c in ("SS", "TT", "FF")]
        rows.append([label] + arrivals + [f"{1000 * f.get('clock_skew_ns', float('nan')):.1f}"])
    print(table("Mean clock arrival of clk at the level's registers and skew, ps (sign-off reports)",
                ["level", "SS", "TT", "FF", "skew"], rows))

    rows = []
    for level, label in LEVELS:
        f = reports[level]["figures"]
        ir = {item["name"]: item["text"].split(" %")[0]
              for item in reports[level]["checks"]["ir"]["items"] if item["name"].startswith("drop/")}
        rows.append([label, f"{f['power_mw']:.2f}", f"{f['leakage_power_mw']:.4f}", f"{f['clock_power_mw']:.3f}",
                     f"{f['macro_power_mw']:.2f}", ir.get("drop/VDD", "-"), ir.get("drop/VSS", "-")])
    print(table("Power at TT on the workload, mW, and static IR drop per rail, % (sign-off reports)",
                ["level", "total", "leakage", "clock", "macros", "IR VDD", "IR VSS"], rows))

    rows = []
    for level, label in LEVELS:
        f = reports[level]["figures"]
        rows.append([label, f"{f['die_area_um2']:.1f}", f"{f['cell_area_um2']:.1f}", f"{f['utilisation_pct']:.1f}",
                     f.get("synth_cells", "-"), f.get("placed_cells", "-"), f"{f['wire_length_um']:.0f}"])
    print(table("Area and cells (sign-off reports)",
                ["level", "die um2", "cell area um2", "utilisation %", "synthesis cells", "placed cells", "wire um"], rows))

    for stage in ("detail_place", "final"):
        for pair in (("nts_lane", "nts_lane_1100"), ("nts", "nts_1100")):
            data = {}
            for level in pair:
                lines = open(f"{options.flow}/{level}/reports/paths_by_class_{stage}.txt").read().split("\n")[1:]
                data[level] = {l.split()[0]: l.split()[1:] for l in lines if l.strip()}
            rows = [[name] + data[pair[0]][name] + data[pair[1]].get(name, ["-"] * 3)
                    for name in data[pair[0]]]
            print(table(f"Worst slack by class after {stage}, ps: {pair[0]} (1000 MHz) and {pair[1]} (1100 MHz)",
                        ["class", "setup SS", "hold SS", "hold FF", "setup SS ", "hold SS ", "hold FF "], rows))


if __name__ == "__main__":
    main()
