#!/usr/bin/env python3
# ============================================================================
# handoff_check_gds.py : read back the merged GDS of a level
# ============================================================================
"""Check that a level's GDS is merged and matches its LEF abstract.

Every cell under the top must hold layout, apart from the cells that the kit
gives no layout. Each hardened block must appear the given number of times.
Prints one FAIL line for each broken rule and exits 1 if there is any.
"""

import argparse
import re
import sys

import klayout.db as kdb


def lef_size(path, name):
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == name and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def holds_layout(layout, cell, known):
    if cell.cell_index() not in known:
        known[cell.cell_index()] = \
            any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()) \
            or any(holds_layout(layout, layout.cell(index), known) for index in cell.each_child_cell())
    return known[cell.cell_index()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the same level")
    parser.add_argument("--empty", default="fakeram.*", help="cells that may have no layout")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT")
    args = parser.parse_args()

    faults = []
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"handoff check: FAIL top cells {tops}, expected {args.top}")
        return 1
    top = layout.cell(args.top)

    # Empty cells
    empty_allowed = re.compile(args.empty)
    called = [layout.cell(index) for index in top.called_cells()]
    known = {}
    empty = sorted(cell.name for cell in called if not holds_layout(layout, cell, known))
    for name in empty:
        if not empty_allowed.fullmatch(name):
            faults.append(f"{name} has no layout")
    print(f"handoff check: {args.top}.gds, {len(called)} cells under the top, "
          f"without layout: {' '.join(empty) or 'none'}")

    # Hardened blocks
    for entry in args.block:
        name, count = entry.split("=")
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(
            instance.size() for instance in top.each_inst() if instance.cell.name == name)
        if cell is None:
            faults.append(f"{name} is not in the GDS")
        if placed != int(count):
            faults.append(f"{name} placed {placed} times, expected {count}")
        print(f"handoff check: {name} placed {placed} times")

    # Outline against the abstract
    size = lef_size(args.lef, args.top)
    box = top.dbbox()
    if size is None:
        faults.append(f"{args.lef} has no SIZE for {args.top}")
    else:
        width, height = size
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
                or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            faults.append(f"GDS extent {box} differs from the LEF's {width} x {height} um")
        print(f"handoff check: GDS extent {box.width():.3f} x {box.height():.3f} um, "
              f"LEF {width:.3f} x {height:.3f} um")

    for fault in faults:
        print(f"handoff check: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff check: PASS {args.top}.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
