#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : placed level with its spare clusters marked
# ============================================================================
"""Draw a placed DEF as boxes: macros grey, logic cells blue, spare cells red.

The router draws no picture, and openroad can't highlight instances without
its window, so KLayout draws the boxes read from the DEF. With a claim table
the claimed spare cells are drawn green with their function names, and the
wires of the nets that they join orange.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

from check_floorplan import PLATFORM, plain, read_claims, read_def, read_lef_sizes, read_routes

COLOURS = {"die": 0x808080, "macro": 0x9a9a9a, "cell": 0x3060c0, "spare": 0xe02020, "ring": 0xe02020,
           "wire": 0xff8c00, "claimed": 0x10a040, "mark": 0x10a040, "backdrop": 0xffffff,
           "label": 0x000000}
HOLLOW = ("die", "ring", "mark")
WIRE_WIDTH = 0.25      # um, wider than drawn so that a wire shows at block scale
PANEL_GAP = 4.0        # um between the areas of one picture
LABEL_PITCH = 2.0      # um between the function names of one cluster
MARK = 0.5             # um round each claimed cell, so that it shows
FONT = (7, 12)         # pixels of one character of the view's default font, across and up


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def function_labels(claimed, prefix, window, scale):
    """Function names in a column beside each cluster, with leader lines.

    The column stands east of the cluster, or west where the window's edge
    would cut the names.
    """
    by_cluster = {}
    for name, (box, function) in claimed.items():
        by_cluster.setdefault(name[len(prefix):].split("_")[0], []).append((box, function))
    labels, leaders = [], []
    for members in by_cluster.values():
        members.sort(key=lambda member: (-member[0].center().y, member[0].center().x))
        width = max((len(function) * FONT[0] + 2) / scale for _, function in members)
        east = max(box.right for box, _ in members) + 2.0
        west = min(box.left for box, _ in members) - 2.0
        middle = sum(box.center().y for box, _ in members) / len(members)
        for index, (box, function) in enumerate(members):
            y = middle + ((len(members) - 1) / 2 - index) * LABEL_PITCH
            if window is None or east + 0.3 + width <= window.right:
                labels.append((function, east + 0.3, y - 0.4, box.center()))
                leaders.append((kdb.DPoint(east, y), box.center()))
            else:
                labels.append((function, west - 0.3 - width, y - 0.4, box.center()))
                leaders.append((kdb.DPoint(west, y), box.center()))
    return labels, leaders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--claims", help="claim table, whose cells and nets are marked")
    parser.add_argument("--area", action="append", default=[],
                        help="x0 y0 x1 y1 in um, drawn side by side at one scale when repeated")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--ring", type=float, default=3.0, help="um round each cluster, so that it shows")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    die, components, _, _, _ = read_def(args.def_path)

    rows = {}
    if args.claims:
        claims, problems = read_claims(args.claims)
        if problems:
            sys.exit(f"spare_picture: {problems[0]}")
        rows = claims["rows"]
        missing = sorted(set(rows) - {plain(name) for name in components})
        if missing:
            sys.exit(f"spare_picture: claimed cell {missing[0]} is not in {args.def_path}")

    # Shapes in the coordinates of the die
    shapes = {name: [] for name in COLOURS}
    clusters, claimed = {}, {}
    for name, comp in components.items():
        if comp["x"] is None or comp["master"] not in sizes:
            continue
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if classes.get(comp["master"], "").startswith("BLOCK"):
            kind = "macro"
        elif plain(name) in rows:
            kind = "claimed"
        elif name.startswith(args.prefix):
            kind = "spare"
        elif comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            kind = "cell"
        box = kdb.DBox(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        shapes[kind].append(box)
        if kind == "claimed":
            claimed[name] = (box, rows[plain(name)]["function"])
            shapes["mark"].append(box.enlarged(MARK, MARK))
        if kind in ("spare", "claimed"):
            cluster = name[len(args.prefix):].split("_")[0]
            clusters[cluster] = clusters.get(cluster, box) + box
    for box in clusters.values():
        shapes["ring"].append(box.enlarged(args.ring, args.ring))

    if rows:
        nets = set()
        for row in rows.values():
            for field in (row["inputs"], row["output"]):
                nets |= {plain(item.partition("=")[2]) for item in field.split(",") if "=" in item}
        nets = {net for net in nets if not net.startswith(args.prefix)}
        half = WIRE_WIDTH / 2
        shapes["wire"] = [kdb.DBox(x0 - half, y0 - half, x1 + half, y1 + half)
                          for pieces in read_routes(args.def_path, nets).values()
                          for _, x0, y0, x1, y1 in pieces]

    # Areas placed side by side, each clipped to its window
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    windows = [kdb.DBox(*(float(value) for value in area.split())) for area in args.area]
    if not windows:
        top.shapes(layers["die"]).insert(kdb.DBox(*die))
    panels = windows or [kdb.DBox(*die)]
    cursor, extent = 0.0, kdb.DBox()
    scale = args.width / (sum(window.width() for window in panels) + PANEL_GAP * (len(panels) - 1))
    for window in panels:
        shift = kdb.DVector(cursor - window.left, -window.bottom) if windows else kdb.DVector()
        for kind, boxes in shapes.items():
            for box in boxes:
                part = box & window if windows else box
                if not part.empty():
                    top.shapes(layers[kind]).insert(part.moved(shift))
        labels, leaders = function_labels(claimed, args.prefix, window if windows else None, scale)
        for end, cell in leaders:
            if window.contains(cell):
                top.shapes(layers["label"]).insert(kdb.DPath([cell + shift, end + shift], 0.05))
        for text, x, y, cell in labels:
            if window.contains(cell):
                top.shapes(layers["label"]).insert(kdb.DText(text, kdb.DTrans(kdb.DVector(x, y) + shift)))
                backdrop = kdb.DBox(x - 0.1, y - 0.3, x + (len(text) * FONT[0] + 2) / scale, y + FONT[1] / scale)
                top.shapes(layers["backdrop"]).insert(backdrop.moved(shift))
        if windows:
            frame = window.moved(shift)
            top.shapes(layers["die"]).insert(frame)
            caption = f"x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um"
            top.shapes(layers["label"]).insert(
                kdb.DText(caption, kdb.DTrans(kdb.DVector(frame.left, frame.top + 0.8))))
            extent += kdb.DBox(frame.left, frame.bottom - 0.5, frame.right, frame.top + 3.0)
            cursor += window.width() + PANEL_GAP

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name in HOLLOW else 0
        properties.width = 2 if name in ("ring", "mark") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if windows:
        view.zoom_box(extent)
        height = int(args.width * extent.height() / extent.width()) + 1
    else:
        view.zoom_fit()
        height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
