#!/usr/bin/env python3
# ============================================================================
# parallel_runs.py : short parallel runs of wires on adjacent tracks
# ============================================================================
"""List the places where two wires of a layer face each other on adjacent
tracks over a run shorter than the kit's minimum (M4.S.5 of the ASAP7 deck:
44 nm on M4, for edges closer than 25 nm), and which nets they belong to.

The shapes of every net and supply net on the layer (wires, patches and the
layer's part of each via) are merged per track as the deck merges them, and
every pair of merged shapes on adjacent tracks is measured. Only places that
touch one of the given nets are reported. The router is not given this rule,
so the ECO stage runs this on its own wires and reroutes what it finds.

Pins and blockages of cells and macros are not read.

Exits 1 on any such place, unless --list is given.
"""

import argparse
import bisect
import collections
import re
import sys

SPACE = 0.025          # um, facing edges closer than this are on adjacent tracks
RUN = 0.044            # um, least parallel run of two wires on adjacent tracks


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
def read_technology(paths, layer):
    """(wire width, {via: [boxes on the layer]}) from the LEFs, in um."""
    width, vias = None, {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", text, re.S | re.M)
        if match and width is None:
            width = float(re.search(r"^\s*WIDTH ([\d.]+)", match.group(1), re.M).group(1))
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            boxes, current = [], None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"] and current == layer:
                    boxes.append(tuple(float(value) for value in words[1:5]))
            vias[name] = boxes
    if width is None:
        sys.exit(f"parallel_runs: no LEF defines the layer {layer}")
    return width, vias


def design_vias(text, layer, units):
    """{via: [boxes on the layer]} of the DEF's VIAS section, in um."""
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    vias = {}
    for part in (match.group(1) if match else "").split(";"):
        words = part.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name, boxes = words[1], []
        for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
            if rect.group(1) == layer:
                boxes.append(tuple(int(value) / units for value in rect.groups()[1:]))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) \S+ (\S+) .*?\+ CUTSPACING (\d+) (\d+) "
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*?\+ ROWCOL (\d+) (\d+)", part)
        if rule and layer in (rule.group(3), rule.group(4)):
            cut_x, cut_y, _, _, space_x, space_y, *enclosure, rows, columns = rule.groups()
            cut_x, cut_y, space_x, space_y, rows, columns = (int(value) for value in
                                                             (cut_x, cut_y, space_x, space_y, rows, columns))
            side = 0 if rule.group(3) == layer else 2
            enclose_x, enclose_y = int(enclosure[side]), int(enclosure[side + 1])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclose_x
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclose_y
            boxes.append((-half_x / units, -half_y / units, half_x / units, half_y / units))
        vias[name] = boxes
    return vias


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
def net_shapes(statement, layer, half, vias, units):
    """Boxes (x0, y0, x1, y1) in um that one net's routing puts on the layer."""
    boxes = []
    for start in re.finditer(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement):
        body = statement[start.end():]
        body = re.split(r"\+ (?!SHAPE\b)", body)[0]
        for element in re.split(r"\bNEW\b", body):
            words = re.findall(r"\([^)]*\)|[^\s()]+", element)
            if not words:
                continue
            element_layer, index, last = words[0], 1, None
            wire_half = half
            # A supply net's wire gives its width after the layer
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                if int(words[index]):
                    wire_half = int(words[index]) / units / 2
                index += 1
            while index < len(words):
                word = words[index]
                if word.startswith("("):
                    values = word.strip("()").split()
                    x = last[0] if values[0] == "*" else int(values[0]) / units
                    y = last[1] if values[1] == "*" else int(values[1]) / units
                    if last is not None and element_layer == layer:
                        extension = wire_half if len(values) < 3 else int(values[2]) / units
                        boxes.append((min(last[0], x) - (extension if y == last[1] else wire_half),
                                      min(last[1], y) - (extension if x == last[0] else wire_half),
                                      max(last[0], x) + (extension if y == last[1] else wire_half),
                                      max(last[1], y) + (extension if x == last[0] else wire_half)))
                    last = (x, y)
                elif word == "RECT":
                    offsets = [int(value) / units for value in words[index + 1].strip("()").split()]
                    if element_layer == layer:
                        boxes.append((last[0] + offsets[0], last[1] + offsets[1],
                                      last[0] + offsets[2], last[1] + offsets[3]))
                    index += 1
                elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
                    index += 1
                elif word == "VIRTUAL":
                    values = words[index + 1].strip("()").split()
                    last = (int(values[0]) / units, int(values[1]) / units)
                    index += 1
                elif word != "TAPER" and last is not None and word in vias:
                    boxes += [(last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                              for box in vias[word]]
                elif word != "TAPER" and last is not None and not re.fullmatch(r"[A-Z]+", word):
                    sys.exit(f"parallel_runs: no geometry is known for the via {word}")
                index += 1
    return boxes


def read_shapes(path, layer, width, lef_vias):
    """{(y0, y1): [(x0, x1, net)]} of every net's shapes on the layer."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(lef_vias)
    vias.update(design_vias(text, layer, units))
    tracks = collections.defaultdict(list)
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        for statement in (match.group(1) if match else "").split(";\n"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1].replace("\\", "")
            for x0, y0, x1, y1 in net_shapes(statement, layer, width / 2, vias, units):
                tracks[(round(y0, 4), round(y1, 4))].append((round(x0, 4), round(x1, 4), name))
    return tracks


def merged(shapes):
    """Shapes of one track merged where they touch: [(x0, x1, {nets: [(x0, x1)]})]."""
    pieces = []
    for x0, x1, net in sorted(shapes):
        if pieces and x0 <= pieces[-1][1]:
            pieces[-1][1] = max(pieces[-1][1], x1)
            pieces[-1][2][net].append((x0, x1))
        else:
            pieces.append([x0, x1, collections.defaultdict(list, {net: [(x0, x1)]})])
    return pieces


def short_runs(tracks, space, run):
    """Every pair of merged shapes on adjacent tracks that faces over 0 < run < RUN."""
    found = []
    lines = sorted(tracks)
    bottoms = [line[0] for line in lines]
    pieces = {line: merged(tracks[line]) for line in lines}
    for lower in lines:
        first = bisect.bisect_right(bottoms, lower[1])
        last = bisect.bisect_left(bottoms, lower[1] + space)
        for upper in lines[first:last]:
            ahead, index = pieces[upper], 0
            for x0, x1, nets in pieces[lower]:
                while index < len(ahead) and ahead[index][1] <= x0:
                    index += 1
                probe = index
                while probe < len(ahead) and ahead[probe][0] < x1:
                    y0, y1, others = ahead[probe]
                    start, end = max(x0, y0), min(x1, y1)
                    length = round(end - start, 4)
                    if 0 < length < run:
                        found.append((start, end, lower[1], upper[0], touching(nets, start, end),
                                      touching(others, start, end), length))
                    probe += 1
    return found


def touching(table, start, end):
    return sorted(net for net, spans in table.items() if any(a < end and start < b for a, b in spans))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the layer and vias")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--space", type=float, default=SPACE)
    parser.add_argument("--run", type=float, default=RUN)
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--net-list", action="append", default=[], help="file with one net a line")
    parser.add_argument("--list", action="store_true", help="list the places and exit 0")
    args = parser.parse_args()

    nets = set(args.net)
    for path in args.net_list:
        with open(path) as stream:
            nets |= {line.strip().replace("\\", "") for line in stream if line.strip() and not line.startswith("#")}
    if not nets:
        sys.exit("parallel_runs: no net given")

    width, vias = read_technology(args.lef, args.layer)
    tracks = read_shapes(args.def_path, args.layer, width, vias)
    named = {net for shapes in tracks.values() for _, _, net in shapes}
    missing = sorted(nets - named)
    if missing:
        print(f"parallel_runs: {len(missing)} of the given nets have no shape on {args.layer}: "
              f"{' '.join(missing[:10])}")
    places = [place for place in short_runs(tracks, args.space, args.run) if nets & set(place[4] + place[5])]
    print("x0_um\tx1_um\ty_lower_um\ty_upper_um\trun_nm\tlower_nets\tupper_nets")
    for start, end, lower, upper, below, above, length in places:
        print(f"{start:.4f}\t{end:.4f}\t{lower:.4f}\t{upper:.4f}\t{length * 1000:.0f}\t"
              f"{','.join(below)}\t{','.join(above)}")
    print(f"parallel_runs: {len(places)} runs under {args.run * 1000:.0f} nm on {args.layer} "
          f"touch the {len(nets)} nets given")
    return 0 if args.list or not places else 1


if __name__ == "__main__":
    sys.exit(main())
