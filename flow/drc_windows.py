#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows that given nets cross
# ============================================================================
"""List the DRC windows that the wires of given nets cross, and which of them
the deck checked in each sign-off run.

The sign-off DRC of a large die runs on a drawn share of its windows, about
10 um square, and writes the shapes near each drawn window to drc/windowN.gds.
The files do not say which window they hold, so each is placed on the grid
of the die by its shapes: every shape of the file touches its window widened
by the cut margin, apart from the nearest tap.
"""

import argparse
import json
import math
import multiprocessing
import os
import re
import statistics
import sys

import klayout.db as kdb

from check_floorplan import plain, read_claims, read_def, read_routes

WINDOW = 10.0          # um, the deck's nominal window; the die is split evenly into ceil(size / WINDOW) parts
CUT_MARGIN = 0.6       # um round a window whose shapes go whole into its file
BOUNDARY = 235         # GDS layer of the outline, which every file holds
SNAP = 0.001           # um, the window edges fall between grid points
TAP_SIZE = 1.0         # um, largest extent of the shapes that lie away from the window, one tap cell


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
def grid_of(die):
    columns = math.ceil(round((die[2] - die[0]) / WINDOW, 6))
    lines = math.ceil(round((die[3] - die[1]) / WINDOW, 6))
    xs = [die[0] + (die[2] - die[0]) * index / columns for index in range(columns + 1)]
    ys = [die[1] + (die[3] - die[1]) * index / lines for index in range(lines + 1)]
    return xs, ys


def crossed(box, xs, ys, margin):
    """Grid squares that a box, widened by the margin, touches."""
    x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    columns = [i for i in range(len(xs) - 1) if xs[i] <= x1 and x0 <= xs[i + 1]]
    lines = [j for j in range(len(ys) - 1) if ys[j] <= y1 and y0 <= ys[j + 1]]
    return [(i, j) for i in columns for j in lines]


# ----------------------------------------------------------------------------
# Windows that a run drew
# ----------------------------------------------------------------------------
def strays(boxes, xs, ys, square):
    """Shapes that do not touch a square widened by the cut margin."""
    i, j = square
    left, bottom = xs[i] - CUT_MARGIN - SNAP, ys[j] - CUT_MARGIN - SNAP
    right, top = xs[i + 1] + CUT_MARGIN + SNAP, ys[j + 1] + CUT_MARGIN + SNAP
    return [box for box in boxes if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top]


def place_window(job):
    """(file, outline, square, extent of the stray shapes, shapes) of one window file."""
    path, xs, ys = job
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    outline = top.dbbox()
    outline = (outline.left, outline.bottom, outline.right, outline.top)
    if not boxes:
        return path, outline, None, None, 0
    if max(box[2] for box in boxes) - min(box[0] for box in boxes) <= TAP_SIZE \
            and max(box[3] for box in boxes) - min(box[1] for box in boxes) <= TAP_SIZE:
        return path, outline, "blank", None, len(boxes)

    # The median centre finds the window, so the nearest tap can't pull it aside
    x = statistics.median((box[0] + box[2]) / 2 for box in boxes)
    y = statistics.median((box[1] + box[3]) / 2 for box in boxes)
    column = min(max(sum(1 for edge in xs[1:-1] if edge <= x), 0), len(xs) - 2)
    line = min(max(sum(1 for edge in ys[1:-1] if edge <= y), 0), len(ys) - 2)
    ranked = []
    for i in range(max(column - 1, 0), min(column + 2, len(xs) - 1)):
        for j in range(max(line - 1, 0), min(line + 2, len(ys) - 1)):
            inside = sum(1 for box in boxes
                         if xs[i] <= (box[0] + box[2]) / 2 <= xs[i + 1] and ys[j] <= (box[1] + box[3]) / 2 <= ys[j + 1])
            ranked.append((len(strays(boxes, xs, ys, (i, j))), -inside, (i, j)))
    ranked.sort()
    if len(ranked) > 1 and ranked[0][:2] == ranked[1][:2]:
        return path, outline, None, None, len(boxes)
    away = strays(boxes, xs, ys, ranked[0][2])
    extent = 0.0
    if away:
        extent = max(max(box[2] for box in away) - min(box[0] for box in away),
                     max(box[3] for box in away) - min(box[1] for box in away))
    return path, outline, ranked[0][2], extent, len(boxes)


def drawn_windows(run, die, xs, ys, jobs):
    """{square: file} of the windows that a run's deck checked, and the count of blank ones.

    A window that holds no shape of the top gets a file with the nearest tap
    alone, which does not tell where the window lies. Such files are counted
    and left unplaced, so a window is never taken as checked on a guess.
    """
    folder = os.path.join(run, "drc")
    files = sorted((name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name)),
                   key=lambda name: int(re.sub(r"\D", "", name)))
    if not files:
        sys.exit(f"drc_windows: {folder} holds no window files")
    total = (len(xs) - 1) * (len(ys) - 1)
    with open(os.path.join(run, "report.json")) as stream:
        notes = json.load(stream)["checks"]["drc"].get("notes", [])
    drew = next((re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes
                 if "windows" in note), None)
    if drew and (int(drew.group(1)), int(drew.group(2))) != (len(files), total):
        sys.exit(f"drc_windows: {run} ran on {drew.group(1)} of {drew.group(2)} windows, "
                 f"but holds {len(files)} files on a grid of {total}")
    if not drew and len(files) != total:
        sys.exit(f"drc_windows: {run} does not say how many windows it drew")

    with multiprocessing.Pool(jobs) as pool:
        placed = pool.map(place_window, [(os.path.join(folder, name), xs, ys) for name in files])
    squares, blank = {}, 0
    for path, outline, square, extent, shapes in placed:
        if any(abs(a - b) > 1e-3 for a, b in zip(outline, die)):
            sys.exit(f"drc_windows: {path} has the outline {outline}, not the die of the DEF {tuple(die)}")
        if square == "blank":
            blank += 1
            continue
        if square is None or extent > TAP_SIZE:
            sys.exit(f"drc_windows: {path} can't be placed on the grid of the die")
        if square in squares:
            sys.exit(f"drc_windows: {path} and {squares[square]} hold the same window {square}")
        squares[square] = os.path.basename(path)

    # Every marker of the run must lie in a window placed here
    markers = 0
    with open(os.path.join(folder, "violations.txt")) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                continue
            markers += 1
            box = [float(value) for value in words[1:]]
            if not any(square in squares for square in crossed(box, xs, ys, CUT_MARGIN + SNAP)):
                sys.exit(f"drc_windows: marker {line.strip()} of {run} lies in no window placed here")
    print(f"drc_windows: {os.path.normpath(run)}: all {markers} markers lie in the windows placed")
    return squares, blank


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folder with drc/ and report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that the runs checked")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--net-list", help="file with one net a line")
    parser.add_argument("--claims", help="claim table, whose input and output nets are listed")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="um round each wire, so that a marker beside a wire on a window edge counts")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bare-ok", action="store_true",
                        help="list nets without wire, such as a driver whose loads moved away, and go on")
    parser.add_argument("--all-checked", action="store_true",
                        help="exit 1 if a crossed window was checked by none of the runs")
    args = parser.parse_args()

    nets = {plain(net) for net in args.net}
    if args.net_list:
        with open(args.net_list) as stream:
            nets |= {plain(line.strip()) for line in stream if line.strip() and not line.startswith("#")}
    if args.claims:
        claims, problems = read_claims(args.claims)
        if problems:
            sys.exit(f"drc_windows: {problems[0]}")
        for row in claims["rows"].values():
            for field in (row["inputs"], row["output"]):
                nets |= {plain(item.partition("=")[2]) for item in field.split(",") if "=" in item}
    if not nets:
        sys.exit("drc_windows: no net given")

    die = read_def(args.def_path)[0]
    xs, ys = grid_of(die)
    routes = read_routes(args.def_path, nets)
    missing = sorted(nets - set(routes))
    if missing:
        sys.exit(f"drc_windows: net {missing[0]} is not in {args.def_path}")
    bare = sorted(net for net, pieces in routes.items() if not pieces)
    if bare and not args.bare_ok:
        sys.exit(f"drc_windows: net {bare[0]} has no routed wire in {args.def_path}")
    if bare:
        print(f"drc_windows: {len(bare)} nets carry no wire and cross no window: {' '.join(bare)}")
        for net in bare:
            del routes[net]
        nets -= set(bare)

    # Squares that each net's wires and vias touch
    crossing = {}
    for net, pieces in sorted(routes.items()):
        for _, *box in pieces:
            for square in crossed(box, xs, ys, args.margin):
                crossing.setdefault(square, set()).add(net)

    runs = {run: drawn_windows(run, die, xs, ys, max(1, min(args.jobs, 4))) for run in args.runs}
    width, height = xs[1] - xs[0], ys[1] - ys[0]
    print(f"drc_windows: grid of {len(xs) - 1} x {len(ys) - 1} windows of {width:.3f} x {height:.3f} um")
    for run, (squares, blank) in runs.items():
        print(f"drc_windows: {os.path.normpath(run)} checked {len(squares) + blank} windows, "
              f"{blank} of them with no shape of the top, which are not placed")
    runs = {run: squares for run, (squares, _) in runs.items()}
    names = [os.path.basename(os.path.normpath(run)) for run in args.runs]
    print("column\tline\tx0_um\ty0_um\tx1_um\ty1_um\t" + "\t".join(names) + "\tnets")
    unchecked = []
    for square in sorted(crossing, key=lambda square: (square[1], square[0])):
        i, j = square
        seen = [runs[run].get(square, "-") for run in args.runs]
        if all(file == "-" for file in seen):
            unchecked.append(square)
        print(f"{i}\t{j}\t{xs[i]:.3f}\t{ys[j]:.3f}\t{xs[i + 1]:.3f}\t{ys[j + 1]:.3f}\t"
              + "\t".join(seen) + "\t" + ",".join(sorted(crossing[square])))
    print(f"drc_windows: {len(nets)} nets cross {len(crossing)} windows, "
          f"{len(crossing) - len(unchecked)} checked by a run, {len(unchecked)} by none")
    if args.all_checked and unchecked:
        print(f"FAIL window {unchecked[0][0]} {unchecked[0][1]} was checked by none of the runs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
