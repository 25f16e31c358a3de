#!/usr/bin/env python3
# ============================================================================
# gate_picture.py : routed lane with its SRAM clock gates marked
# ============================================================================
"""Draw a lane DEF as boxes, with each SRAM's clock gate and buffer marked.

Macros are grey and logic cells blue. Each gate is red with a ring and the
name of its SRAM, each SRAM clock buffer orange, and the wires of the gated
nets (gate to buffer, buffer to macro pin) and of the gate's clock tap green.
"""

import argparse
import glob
import os

import klayout.db as kdb
import klayout.lay as lay

from check_floorplan import PLATFORM, plain, read_def, read_lef_sizes, read_routes

COLOURS = {"die": 0x808080, "macro": 0xb0b0b0, "cell": 0x7090d0, "wire": 0x10a040, "buffer": 0xff8c00,
           "gate": 0xe02020, "ring": 0xe02020, "backdrop": 0xffffff, "label": 0x000000}
HOLLOW = ("die", "ring")
WIRE_WIDTH = 0.4       # um, wider than drawn so that a wire shows at lane scale
RING = 2.0             # um round each gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    die, components, _, nets, _ = read_def(args.def_path)
    plain_nets = {plain(name): [(plain(owner), pin) for owner, pin in members] for name, members in nets.items()}
    net_of = {member: name for name, members in plain_nets.items() for member in members}
    by_name = {plain(name): comp for name, comp in components.items()}

    # Each SRAM's gate and buffer, from the macro's clock pin back
    macros = {plain(name) for name, comp in components.items()
              if classes.get(comp["master"], "").startswith("BLOCK")}
    marked, wires = {}, set()
    for macro in sorted(macros):
        net = net_of.get((macro, "clk"))
        while net is not None:
            wires.add(net)
            drivers = [(owner, pin) for owner, pin in plain_nets[net] if pin in ("Y", "GCLK")]
            if not drivers:
                break
            owner, pin = drivers[0]
            master = by_name.get(owner, {}).get("master", "")
            if pin == "GCLK":
                marked[owner] = ("gate", macro.split(".")[0])
                tap = net_of.get((owner, "CLK"))
                if tap:
                    wires.add(tap)
                break
            if not master.startswith("BUF"):
                break
            marked[owner] = ("buffer", None)
            net = net_of.get((owner, "A"))

    shapes = {name: [] for name in COLOURS}
    labels = []
    for name, comp in components.items():
        if comp["x"] is None or comp["master"] not in sizes:
            continue
        width, height = sizes[comp["master"]]
        box = kdb.DBox(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        kind, unit = marked.get(plain(name), (None, None))
        if classes.get(comp["master"], "").startswith("BLOCK"):
            kind = "macro"
        elif kind is None and comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        shapes[kind or "cell"].append(box)
        if kind == "gate":
            shapes["ring"].append(box.enlarged(RING, RING))
            labels.append((unit, box))
    half = WIRE_WIDTH / 2
    shapes["wire"] = [kdb.DBox(x0 - half, y0 - half, x1 + half, y1 + half)
                      for pieces in read_routes(args.def_path, wires).values()
                      for _, x0, y0, x1, y1 in pieces]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lane")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    top.shapes(layers["die"]).insert(kdb.DBox(*die))
    for kind in ("macro", "cell", "wire", "buffer", "gate", "ring"):
        for box in shapes[kind]:
            top.shapes(layers[kind]).insert(box)

    # Names beside each gate, inside the die
    scale = args.width / (die[2] - die[0])
    for unit, box in labels:
        width = (len(unit) * 7 + 4) / scale
        x = box.right + RING + 0.5
        if x + width > die[2]:
            x = box.left - RING - 0.5 - width
        y = box.center().y + RING + 0.5
        if y + 12 / scale > die[3]:
            y = box.center().y - RING - 0.5 - 12 / scale
        top.shapes(layers["backdrop"]).insert(kdb.DBox(x - 0.2, y - 0.3, x + width, y + 12 / scale))
        top.shapes(layers["label"]).insert(kdb.DText(unit, kdb.DTrans(kdb.DVector(x, y))))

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
        properties.width = 2 if name == "ring" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
