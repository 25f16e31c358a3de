#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : placed level with its spare clusters marked
# ============================================================================
"""Draw a placed DEF as boxes: macros grey, logic cells blue, spare cells red.

The router draws no picture, and openroad can't highlight instances without
its window, so KLayout draws the boxes read from the DEF.
"""

import argparse
import glob
import os

import klayout.db as kdb
import klayout.lay as lay

from check_floorplan import PLATFORM, read_def, read_lef_sizes

COLOURS = {"die": 0x808080, "macro": 0x9a9a9a, "cell": 0x3060c0, "spare": 0xe02020, "ring": 0xe02020}
HOLLOW = ("die", "ring")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--ring", type=float, default=3.0, help="um round each cluster, so that it shows")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    die, components, _, _, _ = read_def(args.def_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    top.shapes(layers["die"]).insert(kdb.DBox(*die))
    clusters = {}
    for name, comp in components.items():
        if comp["x"] is None or comp["master"] not in sizes:
            continue
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if classes.get(comp["master"], "").startswith("BLOCK"):
            kind = "macro"
        elif name.startswith(args.prefix):
            kind = "spare"
        elif comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            kind = "cell"
        box = kdb.DBox(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        top.shapes(layers[kind]).insert(box)
        if kind == "spare":
            cluster = name[len(args.prefix):].split("_")[0]
            clusters[cluster] = clusters.get(cluster, box) + box
    for box in clusters.values():
        top.shapes(layers["ring"]).insert(box.enlarged(args.ring, args.ring))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name in HOLLOW else 0
        properties.width = 2 if name == "ring" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
