#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan rules
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan rules.

Prints one FAIL line for each broken rule and exits 1 if there is any.
"""

import argparse
import glob
import math
import os
import re
import sys
import tomllib

DEF_ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
LAYER_ORDER = [f"M{level}" for level in range(1, 10)]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_lef_pins(paths, masters):
    """Signal pins of the given masters as {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1] if words[1] in masters else None
                    pin = None
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins.setdefault(name, {})[pin] = None
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[name][pin]
                    pin = None
                elif name and pin and words == ["END", pin]:
                    pin = None
    return pins


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
        }

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        if layer and place:
            x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
            px, py = (float(v) / units for v in place.groups())
            pins[name] = {"layer": layer.group(1), "special": special,
                          "box": (px + x0, py + y0, px + x1, py + y1)}

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) ", text))
    return die, components, pins, nets, special_layers


def read_routes(path, names):
    """Routed wires of the named nets as (layer, x0, y0, x1, y1) in um.

    A via is given as a point under its own name, and a patch as its box.
    """
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    routes = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        if name not in names:
            continue
        pieces = routes.setdefault(name, [])
        if "+ ROUTED" not in statement:
            continue
        body = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        for element in re.split(r"\bNEW\b|\+ ROUTED\b", body):
            words = re.findall(r"\([^)]*\)|[^\s()]+", element)
            if not words:
                continue
            layer, last, index = words[0], None, 1
            while index < len(words):
                word = words[index]
                values = word.strip("()").split()
                if word.startswith("(") and len(values) in (2, 3):
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None:
                        pieces.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    last = (x, y)
                elif word == "RECT" and last is not None and index + 1 < len(words):
                    dx0, dy0, dx1, dy1 = (float(value) / units for value in words[index + 1].strip("()").split())
                    pieces.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    index += 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 1
                elif not word.startswith("(") and word != "TAPER" and last is not None:
                    pieces.append((word, last[0], last[1], last[0], last[1]))
                index += 1
    return routes


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def blocked_columns(macros, core, halo, min_channel):
    """x intervals over which the macros leave no channel across the core."""
    edges = sorted({box[0] for box in macros} | {box[2] for box in macros})
    blocked = []
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        spans = sorted((box[1] - halo, box[3] + halo) for box in macros
                       if box[0] <= middle <= box[2])
        if not spans:
            continue
        reach, gap = core[1], 0.0
        for low, high in spans:
            gap = max(gap, low - reach)
            reach = max(reach, high)
        gap = max(gap, core[3] - reach)
        if gap < min_channel:
            if blocked and abs(blocked[-1][1] - left) < 1e-6:
                blocked[-1][1] = right
            else:
                blocked.append([left, right])
    return blocked


def pin_edge(box, die, tolerance):
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


def facing(orient, edge):
    """The side that an edge of a macro faces once the macro is turned."""
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient == "MY":
        return flip_x.get(edge, edge)
    if orient == "MX":
        return flip_y.get(edge, edge)
    if orient == "R180":
        return flip_x.get(edge, flip_y.get(edge, edge))
    return edge


def trace_driver(net, nets, net_of, components, ports, skip=None):
    """Follow buffers and inverters back from a net to a port or another cell."""
    inversions = 0
    for _ in range(64):
        members = nets.get(net, [])
        for owner, pin in members:
            if owner == "PIN" and pin in ports and pin != skip:
                return ("port", pin, inversions)
        drivers = [(owner, pin) for owner, pin in members
                   if owner != "PIN" and pin in ("Y", "QN", "Q", "H", "L")]
        if not drivers:
            return ("none", None, inversions)
        owner, pin = drivers[0]
        master = components.get(owner, {}).get("master", "")
        if not re.match(r"(BUF|INV|HB)", master):
            return ("cell", (owner, pin), inversions)
        if master.startswith("INV"):
            inversions += 1
        net = net_of.get((owner, "A"))
        if net is None:
            return ("none", None, inversions)
    return ("none", None, inversions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", help="chain order written by scan_chains.py")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--claims", action="append",
                        help="claim table of the spare cells that an ECO has taken, once for each ECO")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)
    rules = settings["check"]
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    die, components, pins, nets, special_layers = read_def(args.def_path)

    faults = []
    margin = settings["floorplan"]["core_margin"]
    north_rows = settings["floorplan"].get("north_rows", 0.0)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin + north_rows)
    halo = settings["macros"]["halo"]

    unplaced = [name for name, comp in components.items() if comp["x"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    unknown = sorted({comp["master"] for comp in components.values()} - set(sizes))
    if unknown:
        faults.append(f"no LEF size for {' '.join(unknown[:5])}")
        return report(faults)

    macros = {name: comp for name, comp in components.items()
              if classes.get(comp["master"], "").startswith("BLOCK")}
    cells = {name: comp for name, comp in components.items() if name not in macros}

    # Utilization of standard cells and macros over the core
    physical = ("TAPCELL", "FILLER", "DECAP")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                    if not c["master"].startswith(physical))
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    low, high = rules["utilization"]
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.3f} outside {low} to {high}")

    # Macros: inside the core, apart, turned as allowed, pins away from the edge
    boxes = {name: macro_box(comp, sizes) for name, comp in macros.items()}
    tolerance = 0.5
    for name, comp in macros.items():
        box = boxes[name]
        if (box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6
                or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6):
            faults.append(f"macro {name} lies outside the core")
        allowed = rules["orientations"].get(comp["master"])
        if allowed is None:
            faults.append(f"macro {name} is a {comp['master']}, which the rules do not name")
            continue
        if comp["orient"] not in allowed:
            faults.append(f"macro {name} stands {comp['orient']}, allowed {' '.join(allowed)}")
        side = facing(comp["orient"], rules["pin_edges"][comp["master"]])
        touching = {"west": box[0] - core[0] < tolerance, "east": core[2] - box[2] < tolerance,
                    "south": box[1] - core[1] < tolerance, "north": core[3] - box[3] < tolerance}
        if touching[side]:
            faults.append(f"macro {name} faces its pins to the {side} edge of the core")
        if rules.get("pins_face_middle"):
            middle = (die[1] + die[3]) / 2
            centre = (box[1] + box[3]) / 2
            if (side == "south" and centre < middle) or (side == "north" and centre > middle):
                faults.append(f"macro {name} faces its pins away from the middle of the die")
        for other in boxes:
            if other < name and boxes_overlap(box, boxes[other]):
                faults.append(f"macros {name} and {other} overlap")

    # Full-height macro columns stand only at the west and east edges
    for left, right in blocked_columns(list(boxes.values()), core, halo, rules["min_channel"]):
        at_west = left - core[0] < tolerance
        at_east = core[2] - right < tolerance
        if not (at_west or at_east):
            faults.append(f"macros block every east-west route between x {left:.2f} and {right:.2f} um")

    # Keep-outs round the macros
    intruders = []
    for name, comp in cells.items():
        width, height = sizes[comp["master"]]
        box = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        for macro, around in boxes.items():
            kept = (around[0] - halo + 1e-3, around[1] - halo + 1e-3,
                    around[2] + halo - 1e-3, around[3] + halo - 1e-3)
            if boxes_overlap(box, kept):
                intruders.append(f"{name} in the keep-out of {macro}")
    if intruders:
        faults.append(f"{len(intruders)} cells in macro keep-outs, first {intruders[0]}")

    # Pins on their edges and layers
    expected = settings["pins"].get("edges", {})
    top_layer = settings["routing"]["top_layer"]
    top_supply = settings["routing"]["top_supply_layer"]
    groups = {}
    for group in settings["pins"]["groups"]:
        for prefix in settings["pins"][group]:
            groups[prefix] = group
    for name, pin in pins.items():
        if pin["special"]:
            if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_supply):
                faults.append(f"supply pin {name} on {pin['layer']}, above {top_supply}")
            continue
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            faults.append(f"pin {name} on {pin['layer']}, above {top_layer}")
        bus = re.sub(r"\[\d+\]$", "", name)
        group = groups.get(bus)
        if group is None:
            faults.append(f"pin {name} is in no pin group")
            continue
        edge = expected.get(group) or settings["pins"].get("edge")
        found = pin_edge(pin["box"], die, settings["pins"]["length"] + 1e-3)
        if found != edge:
            faults.append(f"pin {name} of the {group} group stands on the {found} edge, not the {edge}")
    for layer in special_layers:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
            faults.append(f"supply metal on {layer}, above {top_supply}")

    # Spare cell clusters
    claims = None
    if "spares" in settings:
        if args.claims:
            claims = {"rows": {}}
            for path in args.claims:
                table, problems = read_claims(path)
                faults += problems
                faults += [f"claim tables list {cell} twice, last in {path}"
                           for cell in sorted(set(table["rows"]) & set(claims["rows"]))]
                claims["rows"].update(table["rows"])
            spares = settings["spares"]
            claims["pins"] = read_lef_pins(lefs, set(spares["mix"]) | {spares["tie"]})
        faults += check_spares(settings["spares"], components, nets, sizes, claims)
    elif args.claims:
        faults.append(f"claim table {' '.join(args.claims)} given, but the settings have no spare cells")

    # Scan chains: every scan flop in one chain, linked QN to SI, ends at ports
    claimed = None
    if claims is not None:
        claimed = claimed_flops(claims, components, settings["spares"]["prefix"])
    if args.chains:
        faults += check_chains(args.chains, settings["scan"], components, nets, pins,
                               settings.get("spares"), claimed)
    elif claimed:
        faults.append(f"claimed flop {sorted(claimed)[0]} must stand in a scan chain, "
                      f"but no chain table is given")

    return report(faults, utilization)


def check_spares(spares, components, nets, sizes, claims=None):
    """Every cluster holds the mix, fixed, inputs tied, near every logic cell."""
    faults = []
    prefix = spares["prefix"]
    kinds = dict(spares["mix"], **{spares["tie"]: spares["ties"]})
    # Clusters near the units that the settings name hold the near mix on top
    near_kinds = None
    if "near" in spares:
        near_kinds = dict(kinds)
        for master, count in spares["near"]["mix"].items():
            near_kinds[master] = near_kinds.get(master, 0) + count
    near_clusters = []
    clusters = {}
    for name, comp in components.items():
        if name.startswith(prefix):
            cluster = name[len(prefix):].split("_")[0]
            clusters.setdefault(cluster, []).append((name, comp))
    if not clusters:
        return [f"no spare cells named {prefix}*"]

    pins_of = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner.startswith(prefix):
                pins_of.setdefault(owner, []).append((pin, net))
    boxes = []
    taken = set()
    for cluster, members in sorted(clusters.items()):
        counts = {}
        for name, comp in members:
            counts[comp["master"]] = counts.get(comp["master"], 0) + 1
        if near_kinds and counts == near_kinds:
            near_clusters.append(cluster)
        elif counts != kinds:
            extra = sorted(set(counts.items()) ^ set(kinds.items()))
            faults.append(f"spare cluster {cluster} differs from the mix in {extra[0][0]}")
        loose = [name for name, comp in members if comp["status"] != "FIXED"]
        if loose:
            faults.append(f"spare cell {loose[0]} is {components[loose[0]]['status']}, not FIXED")
        ties = {net for name, comp in members if comp["master"] == spares["tie"]
                for pin, net in pins_of.get(name, [])}
        for name, comp in members:
            if comp["master"] == spares["tie"]:
                continue
            if claims is not None:
                used, problem = spare_use(name, comp, pins_of.get(name, []), ties, claims)
                if used:
                    taken.add(name)
                if problem:
                    faults.append(problem)
                continue
            for pin, net in pins_of.get(name, []):
                if pin not in ("CLK", "Y", "QN") and net not in ties:
                    faults.append(f"spare cell {name} has {pin} on {net}, not on a tie of its cluster")
        left = min(comp["x"] for _, comp in members)
        bottom = min(comp["y"] for _, comp in members)
        right = max(comp["x"] + sizes[comp["master"]][0] for _, comp in members)
        top = max(comp["y"] + sizes[comp["master"]][1] for _, comp in members)
        boxes.append((left, bottom, right, top))

    # Distance from the centre of each logic cell to the nearest cluster
    physical = ("TAPCELL", "FILLER", "DECAP")
    farthest, far_cell = 0.0, None
    centres = []
    for name, comp in components.items():
        if (name.startswith(prefix) or comp["x"] is None or comp["master"] not in sizes
                or comp["master"].startswith(physical) or comp["master"].startswith(("fakeram", "nts_"))):
            continue
        width, height = sizes[comp["master"]]
        x, y = comp["x"] + width / 2, comp["y"] + height / 2
        distances = [box_distance(box, x, y) for box in boxes]
        nearest = min(distances)
        if claims is not None:
            centres.append((name, x, y, distances.index(nearest)))
        if nearest > farthest:
            farthest, far_cell = nearest, name
    if farthest > spares["reach"]:
        faults.append(f"cell {far_cell} lies {farthest:.1f} um from the nearest spare cluster, "
                      f"over {spares['reach']} um")
    totals = {}
    for members in clusters.values():
        for _, comp in members:
            kind = comp["master"].split("_")[0]
            totals[kind] = totals.get(kind, 0) + 1
    count = sum(totals.values())
    print(f"spares: {len(clusters)} clusters, {count} cells "
          f"({', '.join(f'{kind} {number}' for kind, number in totals.items())}), "
          f"farthest logic cell {farthest:.1f} um from a cluster ({far_cell})")
    if near_kinds is not None:
        if not near_clusters:
            faults.append(f"no spare cluster holds the near mix of {' '.join(spares['near']['patterns'])}")
        else:
            print(f"spares: clusters {' '.join(near_clusters)} hold the near mix")

    if claims is not None:
        faults += check_claims(claims, components, nets, pins_of, prefix, spares["tie"])
        free = []
        for _, members in sorted(clusters.items()):
            left = {}
            for name, comp in members:
                if comp["master"] in spares["mix"] and name not in taken and name not in claims["rows"]:
                    left[comp["master"]] = left.get(comp["master"], 0) + 1
            free.append(left)
        report_free(spares["mix"], free, boxes, centres, len(taken | set(claims["rows"])))
    return faults


def box_distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# ----------------------------------------------------------------------------
# Claimed spare cells
# ----------------------------------------------------------------------------
CLAIM_COLUMNS = ["cell", "kind", "cluster", "x_um", "y_um", "function", "inputs", "output",
                 "drives", "distance_um"]


def plain(text):
    return text.replace("\\", "")


def read_claims(path):
    """Rows of a claim table by cell, and what is wrong with the table."""
    claims, faults = {"rows": {}}, []
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream
                     if line.strip() and not line.startswith("#")]
    except OSError as error:
        return claims, [f"claim table {path} can't be read: {error.strerror}"]
    if not lines or lines[0].split("\t") != CLAIM_COLUMNS:
        return claims, [f"claim table {path} does not start with the columns {' '.join(CLAIM_COLUMNS)}"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CLAIM_COLUMNS):
            faults.append(f"claim table row {number} has {len(fields)} fields, not {len(CLAIM_COLUMNS)}")
            continue
        row = dict(zip(CLAIM_COLUMNS, fields))
        cell = plain(row["cell"])
        if cell in claims["rows"]:
            faults.append(f"claim table lists {cell} twice")
        claims["rows"][cell] = row
    return claims, faults


def pin_nets(text):
    """PIN=NET,... as {pin: net}, or None if it does not read so."""
    pairs = {}
    for item in filter(None, text.split(",")):
        pin, equals, net = item.strip().partition("=")
        if not equals or not pin or not net:
            return None
        pairs[pin] = plain(net)
    return pairs


def spare_use(name, comp, connections, ties, claims):
    """Whether an ECO has taken a spare cell, and the fault of an unlisted one."""
    directions = claims["pins"].get(comp["master"], {})
    outputs = {pin for pin, direction in directions.items() if direction == "OUTPUT"} or {"Y", "QN"}
    used = any(pin in outputs or (pin != "CLK" and net not in ties) for pin, net in connections)
    if name in claims["rows"]:
        return used, None
    if used:
        return used, f"spare cell {name} is claimed but not in the claim table"
    connected = {pin for pin, _ in connections}
    floating = sorted(pin for pin, direction in directions.items()
                      if direction == "INPUT" and pin != "CLK" and pin not in connected)
    if floating:
        return used, f"spare cell {name} has {floating[0]} on no net"
    return used, None


def check_claims(claims, components, nets, pins_of, prefix, tie):
    """Every listed cell stands where the table says and is wired as it says."""
    faults = []
    plain_components = {plain(name): name for name in components}
    for cell, row in sorted(claims["rows"].items()):
        name = plain_components.get(cell)
        if name is None:
            faults.append(f"claim table lists {cell}, which the layout does not hold")
            continue
        comp = components[name]
        if not name.startswith(prefix) or comp["master"] == tie:
            faults.append(f"claim table lists {cell}, which is not a spare gate or flop")
            continue
        master = comp["master"]
        if row["kind"].lower() not in (master.lower(), master.split("_")[0].lower()):
            faults.append(f"claimed cell {cell} is a {master}, not a {row['kind']}")
        cluster = name[len(prefix):].split("_")[0]
        if not row["cluster"].isdigit() or int(row["cluster"]) != int(cluster):
            faults.append(f"claimed cell {cell} belongs to cluster {cluster}, not {row['cluster']}")
        if comp["status"] != "FIXED":
            faults.append(f"claimed cell {cell} is {comp['status']}, not FIXED")
        try:
            listed = (float(row["x_um"]), float(row["y_um"]))
        except ValueError:
            listed = None
        if listed is None or math.hypot(comp["x"] - listed[0], comp["y"] - listed[1]) > 5e-4:
            faults.append(f"claimed cell {cell} stands at {comp['x']:.3f} {comp['y']:.3f} um, "
                          f"not at {row['x_um']} {row['y_um']}")
        if not row["function"].strip():
            faults.append(f"claimed cell {cell} has no function in the claim table")
        try:
            if float(row["distance_um"]) < 0:
                raise ValueError
        except ValueError:
            faults.append(f"claimed cell {cell} has distance {row['distance_um']!r}, not a length in um")

        # Inputs, output and loads against the nets of the layout
        directions = claims["pins"].get(master, {})
        outputs = {pin for pin, direction in directions.items() if direction == "OUTPUT"} or {"Y", "QN"}
        actual = {pin: plain(net) for pin, net in pins_of.get(name, [])}
        inputs = pin_nets(row["inputs"])
        output = pin_nets(row["output"])
        if inputs is None or output is None or len(output) != 1:
            faults.append(f"claimed cell {cell} has inputs or output that do not read PIN=NET")
            continue
        wanted = dict(inputs)
        wanted.setdefault("CLK", actual.get("CLK"))
        for pin in sorted(set(directions) - outputs | set(wanted)):
            if actual.get(pin) != wanted.get(pin):
                faults.append(f"claimed cell {cell} has {pin} on {actual.get(pin) or 'no net'}, "
                              f"not on {wanted.get(pin) or 'no net'} as listed")
                break
        (pin, net), = output.items()
        if pin not in outputs or actual.get(pin) != net:
            found = ", ".join(f"{out} on {actual[out]}" for out in sorted(outputs) if out in actual)
            faults.append(f"claimed cell {cell} has {found or 'its output on no net'}, "
                          f"not {pin} on {net} as listed")
            continue
        members = next((members for candidate, members in nets.items() if plain(candidate) == net), [])
        loads = {f"{plain(owner)}/{load}" for owner, load in members
                 if not re.fullmatch(r"[-\d*]+", owner) and (owner, load) != (name, pin)}
        drives = {plain(item.strip()) for item in row["drives"].split(",") if item.strip() not in ("", "-")}
        if loads - drives:
            faults.append(f"claimed cell {cell} drives {sorted(loads - drives)[0]} on {net}, "
                          f"which the claim table does not list")
        elif drives - loads:
            faults.append(f"claimed cell {cell} does not drive {sorted(drives - loads)[0]}, "
                          f"which the claim table lists")
    return faults


def report_free(mix, free, boxes, centres, claimed):
    """Free spare cells by kind and how far a logic cell lies from one."""
    print(f"spares: {claimed} cells claimed, free cells left and the farthest logic cell "
          f"from a cluster that still holds one")
    print(f"  {'kind':<22}{'free':>5}  farthest")
    holding = {master.split("_")[0]: [index for index, left in enumerate(free) if left.get(master)]
               for master in mix}
    holding["all kinds (clusters)"] = [index for index, left in enumerate(free)
                                       if all(left.get(master) for master in mix)]
    for label, clusters in holding.items():
        master = next((master for master in mix if master.split("_")[0] == label), None)
        count = sum(left.get(master, 0) for left in free) if master else len(clusters)
        if not clusters:
            print(f"  {label:<22}{count:5d}  none left")
            continue
        members = set(clusters)
        farthest, far_cell = 0.0, None
        for name, x, y, nearest in centres:
            if nearest in members:
                distance = box_distance(boxes[nearest], x, y)
            else:
                distance = min(box_distance(boxes[index], x, y) for index in clusters)
            if distance > farthest:
                farthest, far_cell = distance, name
        print(f"  {label:<22}{count:5d}  {farthest:5.1f} um ({far_cell})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
CHAIN_COLUMNS = ["chain", "position", "flop", "clock"]


def claimed_flops(claims, components, prefix):
    """Spare flops that the claim table takes, by plain name."""
    masters = {plain(name): comp["master"] for name, comp in components.items()}
    return {cell for cell in claims["rows"]
            if cell.startswith(prefix) and masters.get(cell, "").startswith("SDF")}


def read_chains(path):
    """Chain table as {chain: [(position, flop, clock)]}, and what is wrong with it."""
    chains, faults = {}, []
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream
                     if line.strip() and not line.startswith("#")]
    except OSError as error:
        return chains, [f"chain table {path} can't be read: {error.strerror}"]
    if not lines or lines[0].split("\t") != CHAIN_COLUMNS:
        return chains, [f"chain table {path} does not start with the columns {' '.join(CHAIN_COLUMNS)}"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
            faults.append(f"chain table row {number} does not read as {' '.join(CHAIN_COLUMNS)}")
            continue
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3]))
    return chains, faults


def describe_source(source):
    kind, where, _ = source
    if kind == "port":
        return f"port {where}"
    if kind == "cell":
        return f"{where[0]}/{where[1]}"
    return "no port or cell"


def check_chains(path, scan, components, nets, pins, spares=None, claimed=None):
    """Chain table against the layout's scan flops and QN to SI links.

    Claimed spare flops count as scan flops. With no claim table (claimed is
    None) every spare flop stays out of the chains.
    """
    chains, faults = read_chains(path)
    if faults:
        return faults
    nets = {plain(name): [(plain(owner), pin) for owner, pin in members]
            for name, members in nets.items()}
    net_of = {member: name for name, members in nets.items() for member in members}
    components = {plain(name): comp for name, comp in components.items()}
    ports = set(pins)
    prefix = spares["prefix"] if spares else None
    taken = claimed or set()

    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if prefix and name.startswith(prefix)}
    flops = (scan_flops - spare_flops) | (taken & spare_flops)
    named = [flop for members in chains.values() for _, flop, _ in members]
    chain_of = {flop: chain for chain, members in chains.items() for _, flop, _ in members}
    clock_of = {flop: clock for members in chains.values() for _, flop, clock in members}

    # Chains, positions and clocks as the settings give
    expected = dict(zip(scan["ports"], scan["clocks"]))
    if sorted(chains) != sorted(expected):
        faults.append(f"chains {sorted(chains)} differ from the settings {sorted(scan['ports'])}")
    for chain, members in sorted(chains.items()):
        if sorted(position for position, _, _ in members) != list(range(len(members))):
            faults.append(f"chain {chain} has positions that do not run from 0 to {len(members) - 1}")
        clocks = sorted({clock for _, _, clock in members})
        if chain in expected and clocks != [expected[chain]]:
            faults.append(f"chain {chain} lists flops on {' '.join(clocks)}, "
                          f"not on {expected[chain]} as the settings give")

    # Spare flops: claimed ones in a chain, the others out
    for flop in sorted((spare_flops & set(named)) - taken):
        if claimed is None:
            faults.append(f"spare flop {flop} stands in scan chain {chain_of[flop]}")
        else:
            faults.append(f"spare flop {flop} stands in scan chain {chain_of[flop]}, "
                          f"but the claim table does not claim it")
    for flop in sorted(taken - set(named)):
        faults.append(f"claimed flop {flop} stands in no scan chain")
    for flop in sorted(taken & set(named)):
        if clock_of[flop] != spares["clock"]:
            faults.append(f"claimed flop {flop} stands in chain {chain_of[flop]} on {clock_of[flop]}, "
                          f"not on {spares['clock']}")

    # Every other scan flop in exactly one chain
    counts = {}
    for flop in named:
        counts[flop] = counts.get(flop, 0) + 1
    twice = sorted(flop for flop, count in counts.items() if count > 1)
    missing = sorted(flops - set(named) - taken)
    strangers = sorted(set(named) - flops - spare_flops)
    if twice or missing or strangers:
        first = (f"{missing[0]} in none" if missing else
                 f"{strangers[0]} is no scan flop of the layout" if strangers else
                 f"{twice[0]} listed twice")
        faults.append(f"{len(flops)} scan flops but {len(set(named))} in chains, first {first}")
    for clock in set(scan["clocks"]):
        lengths = [len(members) for members in chains.values() if members[0][2] == clock]
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"chains on {clock} are not balanced: {lengths}")

    # Links from scan_in through QN to SI to scan_out
    for chain, members in sorted(chains.items()):
        order = [flop for _, flop, _ in sorted(members)]
        first = trace_driver(net_of.get((order[0], "SI")), nets, net_of, components, ports)
        if first[:2] != ("port", f"scan_in[{chain}]"):
            faults.append(f"chain {chain} starts from {first[1]}, not scan_in[{chain}]")
        for before, after in zip(order, order[1:]):
            source = trace_driver(net_of.get((after, "SI")), nets, net_of, components, ports)
            if source[:2] != ("cell", (before, "QN")):
                faults.append(f"chain {chain}: {after}/SI is not fed by {before}/QN")
                break
        port = f"scan_out[{chain}]"
        tail = trace_driver(net_of.get(("PIN", port)), nets, net_of, components, ports, skip=port)
        if tail[:2] != ("cell", (order[-1], "QN")):
            faults.append(f"chain {chain} ends at {tail[1]}, not at its last flop {order[-1]}")

    # Scan enables, and the clocks of the claimed flops
    enables = [flop for flop in sorted(flops)
               if trace_driver(net_of.get((flop, "SE")), nets, net_of, components, ports)[:2]
               != ("port", "scan_en")]
    if enables:
        faults.append(f"{len(enables)} scan flops have SE off the scan_en tree, first {enables[0]}")
    for flop in sorted(taken):
        net = net_of.get((flop, "CLK"))
        source = trace_driver(net, nets, net_of, components, ports)
        if source[:2] != ("port", spares["clock"]):
            faults.append(f"claimed flop {flop} has CLK on {net or 'no net'}, driven from "
                          f"{describe_source(source)}, not from the {spares['clock']} tree")
    return faults


def report(faults, utilization=None):
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} rules broken")
        return 1
    print(f"check_floorplan: floorplan and scan rules hold (utilization {utilization:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
