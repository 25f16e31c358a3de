#!/usr/bin/env python3
# ============================================================================
# drc_window_check.py : DRC markers that a layout change adds
# ============================================================================
"""Run the DRC deck on given windows of two layouts and report the markers
that the changed layout adds.

Each window is cut out of both GDS files as the sign-off DRC cuts its drawn
windows: every shape that touches the window widened by the cut margin goes
whole and flat into one cell. The deck runs on both clips. A marker of the
changed clip that touches the window and has no equal in the start clip
(same rule, same geometry within the tolerance) is new. Stock cells break
several rules everywhere, so only new markers are judged.

Exits 1 on a new marker, a deck run that fails or times out, a missing or
empty report, or a window without shapes.
"""

import argparse
import concurrent.futures
import math
import os
import queue
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

BOUNDARY = (235, 0)    # GDS layer of the die outline
CUT_MARGIN = 0.6       # um round a window whose shapes go whole into its clip
TOLERANCE = 0.001      # um between markers taken as equal


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def parse_window(text):
    match = re.fullmatch(r"\s*(\d+)\s*[, ]\s*(\d+)\s*", text)
    if not match:
        raise argparse.ArgumentTypeError(f"window {text!r} is not COLUMN,LINE")
    return int(match.group(1)), int(match.group(2))


def parse_grid(text):
    match = re.fullmatch(r"(\d+)x(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"grid {text!r} is not COLUMNSxLINES")
    return int(match.group(1)), int(match.group(2))


def window_box(die, grid, window):
    """Window (x0, y0, x1, y1) in um, the die split evenly into the grid."""
    width, height = (die[2] - die[0]) / grid[0], (die[3] - die[1]) / grid[1]
    column, line = window
    return (die[0] + column * width, die[1] + line * height,
            die[0] + (column + 1) * width, die[1] + (line + 1) * height)


def unchecked_windows(path, die, grid):
    """Windows that no run checked, from the table that drc_windows.py prints.

    The table's window edges must be those of this grid, so that a table
    of another die or grid can't pass for this one.
    """
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("column\tline\t")), None)
    if header is None or not any(re.match(r"drc_windows: \d+ nets cross \d+ windows", line) for line in lines):
        sys.exit(f"drc_window_check: {path} holds no complete window table of drc_windows.py")
    names = lines[header].split("\t")
    runs = names.index("nets") - names.index("y1_um") - 1
    if runs < 1:
        sys.exit(f"drc_window_check: the table of {path} names no sign-off run")
    windows, rows = [], 0
    for line in lines[header + 1:]:
        fields = line.split("\t")
        if len(fields) != len(names) or not fields[0].isdigit():
            continue
        rows += 1
        window = (int(fields[0]), int(fields[1]))
        table = [float(value) for value in fields[2:6]]
        if any(abs(a - b) > 0.002 for a, b in zip(table, window_box(die, grid, window))):
            sys.exit(f"drc_window_check: window {window} of {path} spans {table}, "
                     f"not {window_box(die, grid, window)} of the grid {grid[0]}x{grid[1]}")
        if all(field == "-" for field in fields[6:6 + runs]):
            windows.append(window)
    if not rows:
        sys.exit(f"drc_window_check: the table of {path} lists no window")
    return windows


# ----------------------------------------------------------------------------
# Clips
# ----------------------------------------------------------------------------
def read_layout(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"drc_window_check: {path} has no cell {top_name}")
    outline = kdb.Region()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None:
        outline = kdb.Region(top.begin_shapes_rec(boundary))
    if outline.is_empty():
        sys.exit(f"drc_window_check: {path} has no die outline on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = outline.bbox().to_dtype(layout.dbu)
    return layout, top, (die.left, die.bottom, die.right, die.top)


def write_clip(layout, top, area, path):
    """Flat copy of every shape whose box touches the area; the count of shapes besides the outline."""
    clip = kdb.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    region = kdb.DBox(*area).to_itype(layout.dbu)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(clip.layer(info))
        shape = kdb.RecursiveShapeIterator(layout, top, index, region, False)
        while not shape.at_end():
            shapes.insert(shape.shape(), shape.trans())
            if (info.layer, info.datatype) != BOUNDARY:
                count += 1
            shape.next()
    clip.write(path)
    return count


def add_box(path, spec):
    """Add one rectangle (LAYER/DATATYPE X0 Y0 X1 Y1 in um) to a clip."""
    words = spec.split()
    layer, datatype = (int(value) for value in words[0].split("/"))
    clip = kdb.Layout()
    clip.read(path)
    top = clip.top_cells()[0]
    top.shapes(clip.layer(layer, datatype)).insert(kdb.DBox(*(float(value) for value in words[1:5])))
    clip.write(path)


# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------
def run_deck(job):
    """(report, seconds, problem) of one deck run, pinned to its own CPUs."""
    deck, clip, report, cpus, timeout = job
    clip, report = os.path.abspath(clip), os.path.abspath(report)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    # The deck sets its own thread count, so each run is pinned to its share
    # of the CPUs instead to keep within the given thread budget.
    command = ["taskset", "-c", ",".join(str(cpu) for cpu in cpus)] + command
    start = time.monotonic()
    log_path = os.path.splitext(report)[0] + ".log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return report, time.monotonic() - start, f"did not finish within {timeout} s"
        except OSError as error:
            return report, time.monotonic() - start, f"did not start ({error})"
    seconds = time.monotonic() - start
    if result.returncode != 0:
        return report, seconds, f"exited with {result.returncode}"

    # KLayout can report an error of the deck and still exit with 0
    with open(log_path, errors="replace") as log:
        error = next((line.strip() for line in log if line.startswith("ERROR")), None)
    if error:
        return report, seconds, f"failed: {error[:200]}"
    if not os.path.exists(report) or os.path.getsize(report) == 0:
        return report, seconds, "wrote no report"
    return report, seconds, None


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
def geometry(value):
    """(box, sorted points) of one marker value in um, or None for a value without geometry."""
    if value.is_edge_pair():
        pair = value.edge_pair()
        edges = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                       for edge in (pair.first, pair.second))
        return pair.bbox(), [point for edge in edges for point in edge]
    if value.is_polygon():
        polygon = value.polygon()
        points = [(point.x, point.y) for point in polygon.each_point_hull()]
        for hole in range(polygon.holes()):
            points += [(point.x, point.y) for point in polygon.each_point_hole(hole)]
        return polygon.bbox(), sorted(points)
    if value.is_box():
        box = value.box()
        return box, [(box.left, box.bottom), (box.right, box.top)]
    if value.is_edge():
        edge = value.edge()
        return edge.bbox(), sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
    if value.is_path():
        polygon = value.path().polygon()
        return polygon.bbox(), sorted((point.x, point.y) for point in polygon.each_point_hull())
    return None


def read_markers(path):
    """(count of rules, markers as (rule, box, points, text)) of one report."""
    database = krdb.ReportDatabase("")
    database.load(path)
    rules = sum(1 for _ in database.each_category())
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box, points, texts = kdb.DBox(), [], []
        for value in item.each_value():
            shape = geometry(value)
            if shape is None:
                texts.append(value.to_s())
                continue
            box += shape[0]
            points += shape[1]
        markers.append((rule, box, points, " ".join(texts)))
    return rules, markers


def key(rule, box, step):
    return rule, math.floor(box.left / step), math.floor(box.bottom / step)


def same(first, second, tolerance):
    return (first[0] == second[0] and first[3] == second[3] and len(first[2]) == len(second[2])
            and all(abs(a[0] - b[0]) <= tolerance and abs(a[1] - b[1]) <= tolerance
                    for a, b in zip(first[2], second[2])))


def new_markers(start, changed, area, tolerance):
    """Markers of the changed report that touch the area and have no equal in the start report.

    A marker without geometry can't be placed, so it counts in every window.
    """
    window = kdb.DBox(*area)
    index = {}
    for marker in start:
        index.setdefault(key(marker[0], marker[1], tolerance), []).append(marker)
    added = []
    for marker in changed:
        if not marker[1].empty() and not marker[1].touches(window):
            continue
        rule, column, line = key(marker[0], marker[1], tolerance)
        nearby = (index.get((rule, column + i, line + j), []) for i in (-1, 0, 1) for j in (-1, 0, 1))
        if not any(same(marker, other, tolerance) for group in nearby for other in group):
            added.append(marker)
    return added


def inside(markers, area):
    window = kdb.DBox(*area)
    return sum(1 for marker in markers if marker[1].empty() or marker[1].touches(window))


def describe(marker):
    box = marker[1]
    if box.empty():
        return f"{marker[0]} {marker[3]}"
    return f"{marker[0]} at ({box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f})"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="GDS of the layout before the change")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="nts")
    parser.add_argument("--window", action="append", type=parse_window, default=[], help="COLUMN,LINE")
    parser.add_argument("--window-table", help="output of drc_windows.py, whose unchecked windows are run")
    parser.add_argument("--grid", type=parse_grid, required=True, help="COLUMNSxLINES of windows on the die")
    parser.add_argument("--deck", required=True, help="KLayout DRC deck that takes in_gds and report_file")
    parser.add_argument("--output", required=True, help="folder for the clips and reports")
    parser.add_argument("--margin", type=float, default=CUT_MARGIN)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--jobs", type=int, default=2, help="deck runs at once")
    parser.add_argument("--threads", type=int, default=4, help="CPUs shared out among the runs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one deck run")
    parser.add_argument("--add-box", help="'LAYER/DATATYPE X0 Y0 X1 Y1' in um, added to each changed clip "
                                          "to show that the check fails")
    args = parser.parse_args()

    if not os.path.isfile(args.deck):
        sys.exit(f"drc_window_check: no deck {args.deck}")
    layouts = {}
    for name, path in (("start", args.start), ("changed", args.changed)):
        layouts[name] = read_layout(path, args.top)
    die = layouts["start"][2]
    if any(abs(a - b) > 1e-3 for a, b in zip(die, layouts["changed"][2])):
        sys.exit(f"drc_window_check: the dies of {args.start} and {args.changed} differ")

    windows = list(args.window)
    if args.window_table:
        windows += unchecked_windows(args.window_table, die, args.grid)
        if not windows:
            print(f"drc_window_check: every window of {args.window_table} was checked by a sign-off run")
            return 0
    windows = sorted(set(windows), key=lambda window: (window[1], window[0]))
    if not windows:
        sys.exit("drc_window_check: no window given")
    for window in windows:
        if not (0 <= window[0] < args.grid[0] and 0 <= window[1] < args.grid[1]):
            sys.exit(f"drc_window_check: window {window} lies off the grid {args.grid[0]}x{args.grid[1]}")

    # Clips
    failures = []
    jobs = []
    for window in windows:
        folder = os.path.join(args.output, f"window_{window[0]}_{window[1]}")
        os.makedirs(folder, exist_ok=True)
        area = window_box(die, args.grid, window)
        cut = (area[0] - args.margin, area[1] - args.margin, area[2] + args.margin, area[3] + args.margin)
        for name, (layout, top, _) in layouts.items():
            clip = os.path.join(folder, f"{name}.gds")
            shapes = write_clip(layout, top, cut, clip)
            if shapes == 0:
                failures.append(f"window {window[0]},{window[1]} holds no shape of {name}")
            if name == "changed" and args.add_box:
                add_box(clip, args.add_box)
            jobs.append((window, name, clip, os.path.join(folder, f"{name}.lyrdb")))
    layouts.clear()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Deck runs
    available = sorted(os.sched_getaffinity(0))[:max(1, args.threads)]
    share = max(1, len(available) // max(1, args.jobs))
    slots = queue.Queue()
    for index in range(max(1, len(available) // share)):
        slots.put(available[index * share:(index + 1) * share])

    def pinned(job):
        cpus = slots.get()
        try:
            return run_deck((args.deck, job[2], job[3], cpus, args.timeout))
        finally:
            slots.put(cpus)

    with concurrent.futures.ThreadPoolExecutor(slots.qsize()) as pool:
        results = dict(zip(((job[0], job[1]) for job in jobs), pool.map(pinned, jobs)))

    # Comparison
    print(f"drc_window_check: {len(windows)} windows of {(die[2] - die[0]) / args.grid[0]:.3f} x "
          f"{(die[3] - die[1]) / args.grid[1]:.3f} um, cut margin {args.margin} um")
    print("window\tstart\tchanged\tnew\tseconds")
    added_total = 0
    for window in windows:
        area = window_box(die, args.grid, window)
        markers, rules, seconds, problems = {}, {}, 0.0, []
        for name in ("start", "changed"):
            report, time_taken, problem = results[window, name]
            seconds += time_taken
            if problem:
                problems.append(f"the deck on the {name} clip of window {window[0]},{window[1]} {problem}")
                continue
            rules[name], markers[name] = read_markers(report)
            if rules[name] == 0:
                problems.append(f"the report {report} holds no rule")
        if not problems and rules["start"] != rules["changed"]:
            problems.append(f"the reports of window {window[0]},{window[1]} hold {rules['start']} "
                            f"and {rules['changed']} rules")
        if problems:
            failures += problems
            print(f"{window[0]},{window[1]}\t-\t-\t-\t{seconds:.0f}")
            continue
        added = new_markers(markers["start"], markers["changed"], area, args.tolerance)
        added_total += len(added)
        print(f"{window[0]},{window[1]}\t{inside(markers['start'], area)}\t{inside(markers['changed'], area)}"
              f"\t{len(added)}\t{seconds:.0f}")
        for marker in added:
            print(f"NEW {window[0]},{window[1]} {describe(marker)}")
            failures.append(f"window {window[0]},{window[1]} has a new marker {describe(marker)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"drc_window_check: {len(windows)} windows, {added_total} new markers, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
