#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : grid and legal places of the spare cell clusters
# ============================================================================
"""Plan the spare cell clusters of one level.

Each band of abutting rows that holds logic cells in the global placement
gets a regular grid of cluster sites, at most the settings' pitch apart across
and up. A band is covered whole, since repair and clock tree buffers come
later and may stand anywhere in it. Each cluster then takes the
legal place nearest its site, clear of macros, their halos, fixed cells and
the other clusters. Where the settings name a [spares.near] table, the
clusters whose site lies within its distance of the mean place of the cells
that match its patterns take its cells on top of the mix. The plan is written
as Tcl calls for flow/spares.tcl.
"""

import argparse
import bisect
import fnmatch
import glob
import math
import os
import sys
import tomllib

from check_floorplan import read_lef_sizes

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return f"{value / 1000:.3f}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


def read_rows(path):
    """Row pieces at one height joined into one line of the die."""
    lines = {}
    for x0, y0, x1, y1, orient, site in read_table(path):
        piece = (nm(x0), nm(x1))
        line = lines.setdefault(nm(y0), {"y0": nm(y0), "y1": nm(y1), "orient": orient,
                                         "site": nm(site), "pieces": []})
        line["pieces"].append(piece)
    for line in lines.values():
        line["pieces"].sort()
        line["x0"] = line["pieces"][0][0]
        line["x1"] = max(high for _, high in line["pieces"])
    return [lines[y] for y in sorted(lines)]


def bands_of(rows):
    """Runs of abutting row lines with the same extent across."""
    bands = []
    for row in rows:
        last = bands[-1][-1] if bands else None
        if last and last["y1"] == row["y0"] and (last["x0"], last["x1"]) == (row["x0"], row["x1"]):
            bands[-1].append(row)
        else:
            bands.append([row])
    return bands


def free_segments(row, obstacles):
    """Site-aligned stretches of a row line that no obstacle covers."""
    segments = []
    for piece_x0, piece_x1 in row["pieces"]:
        covers = sorted((box[0], box[2]) for box in obstacles
                        if box[1] < row["y1"] and row["y0"] < box[3]
                        and box[0] < piece_x1 and piece_x0 < box[2])
        start = piece_x0
        for left, right in covers + [(piece_x1, piece_x1)]:
            if left > start:
                low = piece_x0 + math.ceil((start - piece_x0) / row["site"]) * row["site"]
                high = piece_x0 + math.floor((left - piece_x0) / row["site"]) * row["site"]
                if high > low:
                    segments.append((low, high))
            start = max(start, right)
    return sorted(segments)


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
def band_sites(band, pitch):
    spans = [segment for row in band for segment in row["free"]]
    if not spans:
        return []
    left = min(low for low, _ in spans)
    right = max(high for _, high in spans)
    bottom, top = band[0]["y0"], band[-1]["y1"]
    columns = max(1, math.ceil((right - left) / pitch))
    levels = max(1, math.ceil((top - bottom) / pitch))
    step_x = (right - left) / columns
    step_y = (top - bottom) / levels
    return [(left + (i + 0.5) * step_x, bottom + (j + 0.5) * step_y, step_x, step_y)
            for j in range(levels) for i in range(columns)]


def occupied(band, cells):
    """Whether any logic cell of the global placement stands in a band."""
    bottom, top = band[0]["y0"], band[-1]["y1"]
    return any(bottom <= y <= top for _, y in cells)


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
def cluster_layout(members, widths, levels):
    """Members split into rows of about equal width, ties first."""
    total = sum(widths[master] for _, master in members)
    layout = [[] for _ in range(levels)]
    filled, level = 0, 0
    for member in members:
        if level < levels - 1 and filled >= total * (level + 1) / levels:
            level += 1
        layout[level].append(member)
        filled += widths[member[1]]
    return [row for row in layout if row]


def fits(row, left, width, taken):
    segments = row["free"]
    index = bisect.bisect_right(segments, (left, math.inf)) - 1
    if index < 0 or not (segments[index][0] <= left and left + width <= segments[index][1]):
        return False
    for low, high in taken.get(row["y0"], []):
        if low < left + width and left < high:
            return False
    return True


def place_cluster(band, site, layout, widths, taken, search):
    """Lowest-cost legal origin of a cluster near its site."""
    x, y = site[0], site[1]
    row_widths = [sum(widths[master] for _, master in row) for row in layout]
    height = band[0]["y1"] - band[0]["y0"]
    span = max(row_widths)
    step = band[0]["site"] * 4
    best = None
    for first in range(len(band) - len(layout) + 1):
        rows = band[first:first + len(layout)]
        centre_y = (rows[0]["y0"] + rows[-1]["y1"]) / 2
        if abs(centre_y - y) > search + height:
            continue
        origin = band[0]["x0"]
        start = origin + math.floor((x - span / 2 - search - origin) / step) * step
        for left in range(start, int(x + search), step):
            if not all(fits(row, left, width, taken) for row, width in zip(rows, row_widths)):
                continue
            cost = math.hypot(left + span / 2 - x, centre_y - y)
            if best is None or cost < best[0]:
                best = (cost, first, left)
    if best is None:
        return None
    _, first, left = best
    places = []
    for row, members in zip(band[first:first + len(layout)], layout):
        cursor = left
        for name, master in members:
            places.append((name, master, cursor, row["y0"], row["orient"]))
            cursor += widths[master]
        taken.setdefault(row["y0"], []).append((left, cursor))
    return places, best[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rows", required=True, help="x0 y0 x1 y1 orientation site width, um")
    parser.add_argument("--obstacles", required=True, help="kind x0 y0 x1 y1, um")
    parser.add_argument("--cells", required=True, help="x y of each logic cell, um, and its name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)
    spares = settings["spares"]
    halo = nm(settings["macros"]["halo"])
    pitch = nm(spares["pitch"])
    search = nm(spares["search"])

    near = spares.get("near")
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    sizes, _ = read_lef_sizes(lefs)
    masters = [spares["tie"]] + list(spares["mix"]) + list(near["mix"] if near else [])
    missing = [master for master in masters if master not in sizes]
    if missing:
        sys.exit(f"spare_cells: no LEF size for {' '.join(missing)}")
    widths = {master: nm(sizes[master][0]) for master in masters}

    obstacles = []
    for kind, *box in read_table(args.obstacles):
        x0, y0, x1, y1 = (nm(value) for value in box)
        grow = halo if kind == "macro" else 0
        obstacles.append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    rows = read_rows(args.rows)
    for row in rows:
        row["free"] = free_segments(row, obstacles)
    table = read_table(args.cells)
    cells = [(nm(fields[0]), nm(fields[1])) for fields in table]
    if not cells:
        sys.exit("spare_cells: the placement holds no logic cell")

    # Mean place of the units that the near clusters serve
    centre = None
    if near:
        matched = [(nm(fields[0]), nm(fields[1])) for fields in table if len(fields) > 2
                   and any(fnmatch.fnmatchcase(fields[2], pattern) for pattern in near["patterns"])]
        if not matched:
            sys.exit(f"spare_cells: no logic cell matches {' '.join(near['patterns'])}")
        centre = (sum(x for x, _ in matched) / len(matched), sum(y for _, y in matched) / len(matched))

    # Cluster sites of every band that holds logic
    bands = bands_of(rows)
    sites = []
    for number, band in enumerate(bands):
        if occupied(band, cells):
            sites += [(x, y, step_x, step_y, number) for x, y, step_x, step_y in band_sites(band, pitch)]

    members = [(f"tielo_{index}", spares["tie"]) for index in range(spares["ties"])]
    for master, count in spares["mix"].items():
        kind = master.split("_")[0].lower()
        members += [(f"{kind}_{index}", master) for index in range(count)]
    layout = cluster_layout(members, widths, spares["cluster_rows"])

    # Near clusters number their added cells after the mix's of each kind
    if near:
        near_members = list(members)
        for master, count in near["mix"].items():
            kind = master.split("_")[0].lower()
            first = spares["mix"].get(master, 0)
            near_members += [(f"{kind}_{index}", master) for index in range(first, first + count)]
        near_layout = cluster_layout(near_members, widths, spares["cluster_rows"])

    prefix = spares["prefix"]
    taken = {}
    shifts = []
    lines = ["# written by flow/spare_cells.py"]
    report = ["cluster\tsite_x\tsite_y\tx\ty\tshift\tpitch_x\tpitch_y"]
    near_clusters = []
    count = 0
    for cluster, (x, y, step_x, step_y, number) in enumerate(sites):
        chosen = layout
        if centre and math.hypot(x - centre[0], y - centre[1]) <= nm(near["distance"]):
            chosen = near_layout
            near_clusters.append(cluster)
        count += sum(len(row) for row in chosen)
        placed = place_cluster(bands[number], (x, y), chosen, widths, taken, search)
        if placed is None:
            sys.exit(f"spare_cells: no legal place within {um(search)} um of the site at "
                     f"{um(x)} {um(y)} um")
        places, shift = placed
        shifts.append(shift)
        for name, master, left, bottom, orient in places:
            role = "tie" if master == spares["tie"] else "spare"
            lines.append(f"spare_cell {cluster} {prefix}{cluster:02d}_{name} {master} "
                         f"{um(left)} {um(bottom)} {orient} {role}")
        lines.append(f"spare_ties {cluster}")
        left = min(place[2] for place in places)
        bottom = min(place[3] for place in places)
        report.append("\t".join([str(cluster), um(x), um(y), um(left), um(bottom), um(shift),
                                 um(step_x), um(step_y)]))

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"spare_cells: {len(sites)} clusters of {len(members)} cells in {len(bands)} bands of rows, "
          f"{count} cells, largest shift from a site {um(max(shifts))} um")
    if near:
        print(f"spare_cells: clusters {' '.join(str(cluster) for cluster in near_clusters)} of "
              f"{len(near_members)} cells, within {near['distance']} um of the mean place of "
              f"{' '.join(near['patterns'])} at {um(centre[0])} {um(centre[1])} um")


if __name__ == "__main__":
    main()
