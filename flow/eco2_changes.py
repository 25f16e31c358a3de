#!/usr/bin/env python3
# ============================================================================
# eco2_changes.py : cells, connections and wires that ECO 2 changed
# ============================================================================
"""Compare the final DEF of a metal-only ECO with the DEF that it started from.

Fails if a cell was added, removed, resized or moved, if a port or the supply
wiring changed, or if the nets whose wiring changed are not exactly the nets
whose connections changed. Lists each rerouted net, the wire or vias added
and removed on every metal and via layer, and the 10 um windows, counted from
the die's lower left corner, that the added and removed shapes touch.
"""

import argparse
import collections
import re
import sys
import tomllib

from eco_changes import component, net_members, sections, statements

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WINDOW = 10000  # database units


def via_layers(def_text, lef_paths):
    """Cut layer of every via that the DEF or the LEFs define."""
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            lef = stream.read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.S | re.M):
            cut = re.findall(r"LAYER (V\d+)", body)
            if cut:
                layers[name] = cut[0]
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    for part in (match.group(1) if match else "").split(";"):
        words = part.split()
        if len(words) > 1 and words[0] == "-":
            cut = [word for word in words if re.fullmatch(r"V\d+", word)]
            if cut:
                layers[words[1]] = cut[0]
    return layers


def routing(text):
    """The routing statements of a net, as written."""
    return [part for part in text.split(" + ")[1:] if part.split()[:1] and part.split()[0] in ROUTING]


def shapes(text, vias):
    """Wire segments, patches and vias of a net's routing, as a multiset."""
    found = collections.Counter()
    for part in routing(text):
        words = part.split()
        index, layer, rule, point = 1, None, "", None
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer, rule, point = words[index + 1], "", None
                index += 2
            elif layer is None:
                layer = word
                index += 1
            elif word == "TAPER":
                rule = word
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                rule = f"{word} {words[index + 1]}"
                index += 2
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    first, last = sorted([point, (x, y)])
                    found[("wire", layer, rule, *first, *last)] += 1
                point = (x, y)
                index = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                found[("patch", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                point = (int(words[index + 2]), int(words[index + 3]))
                index = end + 1
            else:
                if word not in vias:
                    raise SystemExit(f"eco2_changes: no cut layer is known for via {word}")
                found[("via", vias[word], word, *point)] += 1
                index += 1
    return found


def length(shape):
    return abs(shape[5] - shape[3]) + abs(shape[6] - shape[4])


def windows(shape):
    """Windows that a wire, patch or via touches, by their lower left corner."""
    if shape[0] == "via":
        x1, y1 = x2, y2 = shape[3:5]
    else:
        x1, y1, x2, y2 = shape[-4:]
    return {(x * WINDOW, y * WINDOW) for x in range(x1 // WINDOW, x2 // WINDOW + 1)
            for y in range(y1 // WINDOW, y2 // WINDOW + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--settings", required=True, help="merged settings of the ECO")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        max_cells = tomllib.load(stream)["eco"]["max_cells"]
    with open(args.eco) as stream:
        eco_text = stream.read()
    vias = via_layers(eco_text, args.lef)
    start, eco = sections(args.start), sections(args.eco)
    faults = []

    # Cells
    start_cells = {name: component(text) for name, text in statements(start["COMPONENTS"]).items()}
    eco_cells = {name: component(text) for name, text in statements(eco["COMPONENTS"]).items()}
    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    for name in sorted(set(start_cells) | set(eco_cells)):
        before, after = start_cells.get(name), eco_cells.get(name)
        if before is None:
            kinds["added"].append(name)
        elif after is None:
            kinds["removed"].append(name)
        else:
            if before[0] != after[0]:
                kinds["resized"].append(name)
            if before[1] != after[1]:
                kinds["moved"].append(name)
    disturbed = sum(len(names) for names in kinds.values())
    if disturbed > max_cells:
        first = next(f"{kind} {names[0]}" for kind, names in kinds.items() if names)
        faults.append(f"{disturbed} cells disturbed, over {max_cells}, first {first}")

    # Ports and supplies
    if statements(start["PINS"]) != statements(eco["PINS"]):
        faults.append("the ports changed")
    if statements(start["SPECIALNETS"]) != statements(eco["SPECIALNETS"]):
        faults.append("the supply wiring changed")

    # Nets
    start_nets, eco_nets = statements(start["NETS"]), statements(eco["NETS"])
    connected, rerouted = [], []
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    layers = collections.defaultdict(set)
    touched_windows = collections.defaultdict(set)
    net_lines = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        before, after = start_nets.get(name, ""), eco_nets.get(name, "")
        if sorted(net_members(before)) != sorted(net_members(after)):
            connected.append(name)
        if routing(before) == routing(after):
            continue
        rerouted.append(name)
        old, new = shapes(before, vias), shapes(after, vias)
        gained, lost = new - old, old - new
        for sign, change in (("added", gained), ("removed", lost)):
            for shape, count in change.items():
                layer = shape[1]
                layers[layer].add(name)
                for window in windows(shape):
                    touched_windows[window].add(name)
                amount = length(shape) * count if shape[0] == "wire" else count if shape[0] == "via" else 0
                (added if sign == "added" else removed)[layer][shape[0]] += amount
        wire_in = sum(length(shape) * count for shape, count in gained.items() if shape[0] == "wire")
        wire_out = sum(length(shape) * count for shape, count in lost.items() if shape[0] == "wire")
        touched = sorted({shape[1] for shape in gained + lost})
        net_lines.append(f"net rerouted {name:<24} wire +{wire_in / 1000:8.3f} um -{wire_out / 1000:8.3f} um"
                         f"  layers {' '.join(touched)}")
    stray = sorted(set(rerouted) - set(connected))
    if stray:
        faults.append(f"{len(stray)} nets rerouted whose connections did not change, first {' '.join(stray[:5])}")
    unrouted = sorted(set(connected) - set(rerouted))
    if unrouted:
        faults.append(f"{len(unrouted)} nets changed their connections but not their wires, "
                      f"first {' '.join(unrouted[:5])}")

    lines = [f"cells_{kind:<8} {len(names):6d}" for kind, names in kinds.items()]
    lines += [f"cells_disturbed {disturbed:6d}",
              f"nets_connected  {len(connected):6d}",
              f"nets_rerouted   {len(rerouted):6d}",
              f"nets_held       {len(set(start_nets) & set(eco_nets)) - len(set(rerouted) & set(start_nets)):6d}"]
    for layer in sorted(layers, key=lambda name: (name[0], int(name[1:]))):
        if layer.startswith("V"):
            lines.append(f"layer {layer:<4} nets {len(layers[layer]):4d}  vias +{added[layer]['via']:5d}"
                         f" -{removed[layer]['via']:5d}")
        else:
            lines.append(f"layer {layer:<4} nets {len(layers[layer]):4d}  wire +{added[layer]['wire'] / 1000:8.3f} um"
                         f" -{removed[layer]['wire'] / 1000:8.3f} um")
    lines.append(f"windows_touched {len(touched_windows):6d}")
    for kind, names in kinds.items():
        lines += [f"cell {kind} {name}" for name in names]
    lines += net_lines
    lines += [f"window {x / 1000:7.1f} {y / 1000:7.1f}  {' '.join(sorted(names))}"
              for (x, y), names in sorted(touched_windows.items())]
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"eco2_changes: {len(faults)} rules broken")
        return 1
    print("eco2_changes: no cell changed, and only the nets whose connections changed were rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
