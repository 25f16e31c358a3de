#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells at each level and overall
# ============================================================================

import argparse
import sys
from collections import Counter

import layout

SLVT_LIMIT = 0.25
LANE_MASTER = "nts_lane"


def count(path, sizes):
    """Standard cells of a level by flavour, and its lane copies."""
    design = layout.read_def(path)
    flavours, lanes, unknown = Counter(), 0, set()
    for component in design["components"]:
        master = component["master"]
        if master == LANE_MASTER:
            lanes += 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if not layout.is_standard_cell(master, sizes):
            continue
        kind = layout.flavour(master)
        if kind is None:
            raise layout.LayoutError(f"{path}: no flavour in the cell name {master}")
        flavours[kind] += 1
    if unknown:
        raise layout.LayoutError(f"{path}: no LEF for {' '.join(sorted(unknown)[:4])}")
    if not flavours:
        raise layout.LayoutError(f"{path} holds no standard cell")
    return flavours, lanes


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells at each level and overall")
    parser.add_argument("--lane", required=True, help="final or placed lane DEF")
    parser.add_argument("--block", required=True, help="final or placed block DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells")
    options = parser.parse_args()

    sizes = layout.read_lef_sizes(options.lef)
    try:
        lane, _ = count(options.lane, sizes)
        block, copies = count(options.block, sizes)
    except (OSError, layout.LayoutError) as error:
        print(f"slvt share: FAIL {error}")
        return 1
    if copies != 8:
        print(f"slvt share: FAIL {copies} lane copies in the block, not 8")
        return 1

    whole = Counter(block)
    for kind, number in lane.items():
        whole[kind] += copies * number

    faults = []
    print(f"{'level':18} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for name, flavours in (("lane", lane), ("top", block), (f"block, {copies} lanes", whole)):
        total = sum(flavours.values())
        share = flavours["SLVT"] / total
        print(f"{name:18} {total:8} {flavours['RVT']:8} {flavours['LVT']:8} {flavours['SLVT']:8} "
              f"{100 * share:10.1f}%")
        if share > SLVT_LIMIT:
            faults.append(f"{name} {100 * share:.1f}%")

    shares = ", ".join(f"{name} {100 * flavours['SLVT'] / sum(flavours.values()):.1f}%"
                       for name, flavours in (("lane", lane), ("top", block), ("block", whole)))
    if faults:
        print(f"slvt share: FAIL {shares}; over {100 * SLVT_LIMIT:.0f}%: {', '.join(faults)}")
        return 1
    print(f"slvt share: PASS {shares}, at most {100 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
