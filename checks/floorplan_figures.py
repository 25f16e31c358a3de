#!/usr/bin/env python3
# ============================================================================
# floorplan_figures.py : utilization, aspects and channels of the floorplan
# ============================================================================

import argparse
import sys

import layout

START_UTILIZATION = (0.52, 0.56)   # 54% starting utilization, within two points
LANE_ASPECT = (1.35, 1.65)         # about 3:2, within 10%
BLOCK_ASPECT = (2.25, 2.75)        # about 5:2, within 10%
CHANNEL_LIMIT_UM = 12.0
LANES = 8
LANE_MASTER = "nts_lane"


def utilization(design, sizes):
    """Standard cells and macros over the core, as the floorplan counts them."""
    core = layout.core_box(design, sizes)
    unknown = sorted({c["master"] for c in design["components"]} - set(sizes))
    if unknown:
        raise layout.LayoutError(f"no LEF size for {' '.join(unknown[:4])}")
    area = 0.0
    for component in design["components"]:
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK" or layout.is_standard_cell(component["master"], sizes):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area / core_area, core


def channels(design, sizes):
    """Gaps between neighbouring lanes of each row of the block."""
    lanes = [c for c in design["components"] if c["master"] == LANE_MASTER]
    if len(lanes) != LANES:
        raise layout.LayoutError(f"{len(lanes)} lanes in the block, not {LANES}")
    if any(lane["x"] is None for lane in lanes):
        raise layout.LayoutError("a lane is not placed")
    rows = {}
    for lane in lanes:
        rows.setdefault(round(lane["y"], 3), []).append(layout.footprint(lane, sizes))
    gaps = []
    for y, boxes in sorted(rows.items()):
        boxes.sort()
        gaps += [(right[0] - left[2], y) for left, right in zip(boxes, boxes[1:])]
    return [len(boxes) for _, boxes in sorted(rows.items())], gaps


def main():
    parser = argparse.ArgumentParser(description="utilization, aspects and channels of the floorplan")
    parser.add_argument("--lane-start", help="lane DEF as the floorplan was sized, after the scan swap")
    parser.add_argument("--lane", help="final or placed lane DEF")
    parser.add_argument("--block", help="final or placed block DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, macros and the lane")
    options = parser.parse_args()

    sizes = layout.read_lef_sizes(options.lef)
    results, faults = [], []

    def judge(name, value, bounds, figure, detail):
        good = bounds[0] <= value <= bounds[1]
        results.append(("PASS" if good else "FAIL", name, figure, detail))
        if not good:
            faults.append(name)

    def measure(name, source, work):
        if not source:
            results.append(("FAIL", name, "not measured", "no DEF given"))
            faults.append(name)
            return
        try:
            work(layout.read_def(source))
        except (OSError, layout.LayoutError) as error:
            results.append(("FAIL", name, "not measured", str(error)))
            faults.append(name)

    def start(design):
        value, core = utilization(design, sizes)
        judge("lane start utilization", value, START_UTILIZATION, f"{100 * value:.1f}%",
              f"cells and macros over a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
              f"target 54%, {100 * START_UTILIZATION[0]:.0f} to {100 * START_UTILIZATION[1]:.0f}% taken")

    def lane(design):
        value, core = utilization(design, sizes)
        results.append(("NOTE", "lane utilization", f"{100 * value:.1f}%", "of the given DEF, not judged"))
        die = design["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        judge("lane aspect", width / height, LANE_ASPECT, f"{width / height:.3f}",
              f"outline {width:.3f} x {height:.3f} um, core aspect "
              f"{(core[2] - core[0]) / (core[3] - core[1]):.3f}, about 3:2")

    def block(design):
        die = design["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        judge("block aspect", width / height, BLOCK_ASPECT, f"{width / height:.3f}",
              f"outline {width:.2f} x {height:.2f} um, about 5:2")
        rows, gaps = channels(design, sizes)
        if rows != [4, 4]:
            results.append(("FAIL", "lane rows", "x".join(map(str, rows)),
                            "lanes by row from south to north, two rows of four planned"))
            faults.append("lane rows")
        if not gaps:
            raise layout.LayoutError("no two lanes share a row")
        narrowest, widest = min(gaps)[0], max(gaps)[0]
        judge("channel width", widest, (0.0, CHANNEL_LIMIT_UM), f"{widest:.3f} um",
              f"{narrowest:.3f} to {widest:.3f} um between lanes in {len(rows)} rows, "
              f"at most {CHANNEL_LIMIT_UM:.0f} um")
        if narrowest < 0:
            results.append(("FAIL", "lane overlap", f"{-narrowest:.3f} um", "two lanes of a row overlap"))
            faults.append("lane overlap")

    measure("lane start utilization", options.lane_start, start)
    measure("lane aspect", options.lane, lane)
    measure("block aspect", options.block, block)

    for status, name, figure, detail in results:
        print(f"{status:5} {name:24} {figure:>12}  {detail}")
    summary = ", ".join(f"{name} {figure}" for status, name, figure, _ in results if status != "NOTE")
    if faults:
        print(f"floorplan: FAIL {summary}")
        return 1
    print(f"floorplan: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
