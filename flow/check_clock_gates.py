#!/usr/bin/env python3
# ============================================================================
# check_clock_gates.py : SRAM clocks of a layout against the gating rules
# ============================================================================
"""Hold the SRAM clock pins of a placed or routed DEF to the gating rules.

Every SRAM clock pin must be driven, through buffers alone, by a clock gate
of its own, whose clock comes from the clock port over buffers alone and
whose test enable comes from scan_en. Each gate must stand within the
settings' distance of its macro's clock pin. A top whose lanes are hardened
blocks is checked inside each block's own DEF (--block MASTER=DEF).

Prints one FAIL line for each broken rule and exits 1 if there is any.
"""

import argparse
import glob
import math
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
OUTPUTS = ("Y", "QN", "Q", "GCLK")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_lef(paths, pin_masters):
    """Cell sizes, and the shapes of every pin of the named masters."""
    sizes, shapes = {}, {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name in pin_masters and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name in pin_masters and pin and len(words) >= 5 and words[0] == "RECT":
                    shapes.setdefault((name, pin), []).append(tuple(float(value) for value in words[1:5]))
                elif pin and words == ["END", pin]:
                    pin = None
    return sizes, shapes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
        }
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = plain(statement.split()[1])
        nets[name] = [(plain(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    return components, nets


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, size, rect):
    """A rectangle of a master in die coordinates, for the DEF orientations."""
    width, height = size
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def trace(net, nets, net_of, components, ports):
    """Follow buffers back from a net to a port or to the first other cell.

    Returns (kind, where, buffers): kind is "port", "cell" or "none".
    """
    buffers = []
    for _ in range(64):
        members = nets.get(net, [])
        for owner, pin in members:
            if owner == "PIN" and pin in ports:
                return ("port", pin, buffers)
        drivers = [(owner, pin) for owner, pin in members if owner != "PIN" and pin in OUTPUTS]
        if not drivers:
            return ("none", None, buffers)
        owner, pin = drivers[0]
        if not components.get(owner, {}).get("master", "").startswith("BUF"):
            return ("cell", (owner, pin), buffers)
        buffers.append(owner)
        net = net_of.get((owner, "A"))
        if net is None:
            return ("none", None, buffers)
    return ("none", None, buffers)


def describe(found):
    kind, where, buffers = found
    through = f" through {len(buffers)} buffers" if buffers else ""
    if kind == "port":
        return f"port {where}{through}"
    if kind == "cell":
        return f"{where[0]}/{where[1]}{through}"
    return f"no driver{through}"


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_layout(path, settings, lefs):
    """Faults and per-SRAM lines of one DEF."""
    macros = settings["macros"]
    rules = settings["clock_gates"]
    srams = {macros["latent_master"], macros["weight_master"]}
    clock_pin = rules["sram_clock_pin"]
    sizes, shapes = read_lef(lefs, srams)
    components, nets = read_def(path)
    net_of = {member: name for name, members in nets.items() for member in members}
    ports = {pin for members in nets.values() for owner, pin in members if owner == "PIN"}

    faults, lines, gates_seen = [], [], {}
    found = sorted(name for name, comp in components.items() if comp["master"] in srams)
    if not found:
        return [f"{path} holds no SRAM macro ({' '.join(sorted(srams))})"], lines
    for name in found:
        comp = components[name]
        net = net_of.get((name, clock_pin))
        if net is None:
            faults.append(f"SRAM {name} has its {clock_pin} pin on no net")
            continue
        source = trace(net, nets, net_of, components, ports)
        kind, where, buffers = source
        gate = where[0] if kind == "cell" else None
        if gate is None or not components[gate]["master"].startswith(rules["gate_prefix"]) or where[1] != "GCLK":
            faults.append(f"SRAM {name} has its {clock_pin} pin on an ungated tap, driven from {describe(source)}")
            continue
        gates_seen.setdefault(gate, []).append(name)

        # The gate's own clock and test enable
        clock = trace(net_of.get((gate, "CLK")), nets, net_of, components, ports)
        if clock[:2] != ("port", rules["clock_port"]):
            faults.append(f"gate {gate} of {name} takes its clock from {describe(clock)}, "
                          f"not from port {rules['clock_port']} over buffers alone")
        enable = trace(net_of.get((gate, "SE")), nets, net_of, components, ports)
        if enable[:2] != ("port", rules["test_enable_port"]):
            faults.append(f"gate {gate} of {name} has SE from {describe(enable)}, "
                          f"not from port {rules['test_enable_port']}")

        # Distance from the gate to the macro's clock pin
        pin_boxes = [placed_box(comp, sizes[comp["master"]], rect)
                     for rect in shapes.get((comp["master"], clock_pin), [])]
        gate_comp = components[gate]
        if not pin_boxes or gate_comp["x"] is None or gate_comp["master"] not in sizes:
            faults.append(f"gate {gate} or the {clock_pin} pin of {name} has no place to measure")
            continue
        gate_box = placed_box(gate_comp, sizes[gate_comp["master"]], (0, 0) + sizes[gate_comp["master"]])
        distance = min(box_gap(gate_box, box) for box in pin_boxes)
        buffer_text = "-"
        if buffers:
            last = components[buffers[0]]
            buffer_box = placed_box(last, sizes[last["master"]], (0, 0) + sizes[last["master"]])
            buffer_text = f"{min(box_gap(buffer_box, box) for box in pin_boxes):.1f}"
        if distance > rules["max_distance"]:
            faults.append(f"gate {gate} stands {distance:.1f} um from the {clock_pin} pin of {name}, "
                          f"over {rules['max_distance']} um")
        lines.append(f"  {name:<28} {gate:<34} {distance:8.1f} {buffer_text:>8} {len(buffers):4d}")

    for gate, served in sorted(gates_seen.items()):
        if len(served) > 1:
            faults.append(f"gate {gate} drives the clock pins of {' and '.join(served)}, not one SRAM alone")
    return faults, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF of a hardened block, checked in its own DEF")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))

    layouts = []
    if args.block:
        components, _ = read_def(args.def_path)
        for item in args.block:
            master, equals, path = item.partition("=")
            if not equals:
                sys.exit(f"check_clock_gates: --block {item} does not read MASTER=DEF")
            copies = sum(1 for comp in components.values() if comp["master"] == master)
            if not copies:
                layouts.append((None, f"{args.def_path} holds no instance of {master}"))
                continue
            print(f"clock gates: {copies} instances of {master}, checked in {path}")
            layouts.append((path, None))
        srams = {settings["macros"]["latent_master"], settings["macros"]["weight_master"]}
        if any(comp["master"] in srams for comp in components.values()):
            layouts.append((args.def_path, None))
    else:
        layouts.append((args.def_path, None))

    faults = []
    for path, problem in layouts:
        if problem:
            faults.append(problem)
            continue
        found, lines = check_layout(path, settings, lefs)
        faults += found
        print(f"clock gates of {path}:")
        print(f"  {'SRAM':<28} {'gate':<34} {'gate_um':>8} {'buf_um':>8} {'bufs':>4}")
        for line in lines:
            print(line)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_clock_gates: {len(faults)} rules broken")
        return 1
    print("check_clock_gates: every SRAM clock pin is driven through its own gate, "
          "and every gate stands by its pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
