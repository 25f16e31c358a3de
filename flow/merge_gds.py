#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : GDS of a level from its final DEF
# ============================================================================
"""Merge a routed DEF with the layouts of its cells into one GDS.

The DEF is read with the technology's LEF/DEF layer map. Cells placed in the
DEF take their layout from the given GDS files. A cell with no layout stays an
empty cell if its name matches finish.empty_cells of the level's settings,
and stops the merge otherwise.
"""

import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb


def reader_options(technology, lefs):
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    # Every macro becomes an empty cell that the GDS files fill, never the
    # LEF's pins and obstructions.
    config.macro_resolution_mode = 2
    # Regions and placement blockages are not mask layers, and the layer map
    # has no number for them.
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    return options


def content(layout, cell):
    items = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            geometry = shape.text if shape.is_text() else shape.polygon
            items.append((info.layer, info.datatype, str(geometry)))
    items += [(instance.cell.name, str(instance.cplx_trans), instance.size()) for instance in cell.each_inst()]
    return sorted(items)


# A cell that is already laid out keeps its layout, so a cell must be the same
# in every file that holds it.
def conflicts(layout, source):
    names = []
    for cell in source.each_cell():
        present = layout.cell(cell.name)
        if present is not None and not present.is_ghost_cell() \
                and content(layout, present) != content(source, cell):
            names.append(cell.name)
    return names


def holds_layout(layout, cell, known):
    index = cell.cell_index()
    if index not in known:
        known[index] = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()) \
            or any(holds_layout(layout, layout.cell(child), known) for child in cell.each_child_cell())
    return known[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="GDS")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the placed cells")
    parser.add_argument("--settings", required=True, help="settings of the level")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        empty_cells = tomllib.load(stream).get("finish", {}).get("empty_cells", "")

    # A failed merge leaves no GDS of an older DEF behind.
    if os.path.exists(args.output):
        os.remove(args.output)

    # Routed DEF
    technology = kdb.Technology()
    technology.load(args.technology)
    layout = kdb.Layout()
    layout.read(args.def_file, reader_options(technology, args.lef))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge: FAIL {args.def_file} gives the top cells {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    # Cell layouts
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        source = kdb.Layout()
        source.read(path)
        different = conflicts(layout, source)
        if different:
            print(f"merge: FAIL {path} holds other layouts of {' '.join(different)}")
            return 1
        layout.read(path, options)

    # Cells of the kit that are not placed
    while len(layout.top_cells()) > 1:
        layout.delete_cells([cell.cell_index() for cell in layout.top_cells() if cell.name != top.name])

    # Cells without layout
    empty_allowed = re.compile(empty_cells) if empty_cells else None
    known = {}
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not holds_layout(layout, cell, known):
            empty.append(cell.name)
            cell.ghost_cell = False
    faults = [name for name in sorted(empty) if not (empty_allowed and empty_allowed.fullmatch(name))]
    for name in faults:
        print(f"merge: FAIL {name} is placed but no GDS gives its layout")
    if faults:
        return 1

    # The DEF reader gives wires as paths with extended ends, which not
    # every GDS reader draws alike. Each is written as the box or polygon
    # that it covers.
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        for shape in list(shapes.each(kdb.Shapes.SPaths)):
            polygon = shape.polygon
            if polygon.is_box():
                shape.box = polygon.bbox()
            else:
                shape.polygon = polygon

    # No time stamps, so the same DEF gives the same file and the stamps of
    # later stages hold.
    save = technology.save_layout_options
    save.gds2_write_timestamps = False
    save.gds2_libname = top.name
    layout.write(args.output, save)
    print(f"merge: {args.output}, top {top.name}, {len(top.called_cells())} cells below it, "
          f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
          f"empty: {' '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
