#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : cells, pins and wires that an ECO changed
# ============================================================================
"""Compare the DEF of an ECO with that of its base.

Counts the cells that were added, removed, resized and moved, the pins that
moved and the nets whose wiring changed. Fails if the disturbed cells exceed
the limit, if a pin outside the moved ports changed, if the supply wiring
changed, or if a net was rerouted that neither a moved pin nor a changed
cell explains.
"""

import argparse
import re
import sys
import tomllib

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def sections(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    """Statements of a section by name, each with its text normalised."""
    entries = {}
    for part in section.split(";\n"):
        part = part.strip()
        if not part.startswith("-"):
            continue
        words = part.split()
        entries[words[1]] = " ".join(words)
    return entries


def component(text):
    words = text.split()
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return words[2], place.groups()[1:] if place else None


def net_members(text):
    head = text.split(" + ")[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--settings", required=True, help="merged settings of the ECO")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)
    max_cells = settings["eco"]["max_cells"]
    movable = {prefix for group in settings["pins"]["east_groups"] for prefix in settings["pins"][group]}

    base, eco = sections(args.base), sections(args.eco)
    faults = []

    # Cells
    base_cells = {name: component(text) for name, text in statements(base["COMPONENTS"]).items()}
    eco_cells = {name: component(text) for name, text in statements(eco["COMPONENTS"]).items()}
    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    fillers = {"added": 0, "removed": 0}
    for name in sorted(set(base_cells) | set(eco_cells)):
        before, after = base_cells.get(name), eco_cells.get(name)
        master = (after or before)[0]
        if master.startswith(PHYSICAL):
            if before is None or after is None:
                fillers["added" if before is None else "removed"] += 1
            elif before != after:
                faults.append(f"physical cell {name} changed")
            continue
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
        faults.append(f"{disturbed} cells disturbed, over {max_cells}")

    # Pins
    base_pins, eco_pins = statements(base["PINS"]), statements(eco["PINS"])
    moved_pins = sorted(name for name in base_pins if eco_pins.get(name) != base_pins[name])
    if set(eco_pins) != set(base_pins):
        faults.append("the ECO adds or removes ports")
    stray = [name for name in moved_pins if re.sub(r"\[\d+\]$", "", name) not in movable]
    if stray:
        faults.append(f"{len(stray)} pins moved that may not, first {stray[0]}")
    if statements(base["SPECIALNETS"]) != statements(eco["SPECIALNETS"]):
        faults.append("the supply wiring changed")

    # Nets
    base_nets, eco_nets = statements(base["NETS"]), statements(eco["NETS"])
    changed_cells = {name for names in kinds.values() for name in names}
    explained, rerouted, stray_nets = set(), [], []
    for name in sorted(set(base_nets) | set(eco_nets)):
        before, after = base_nets.get(name), eco_nets.get(name)
        if before == after:
            continue
        rerouted.append(name)
        members = net_members(before or "") + net_members(after or "")
        if any(owner == "PIN" and pin in moved_pins for owner, pin in members) \
                or any(owner in changed_cells for owner, _ in members):
            explained.add(name)
        else:
            stray_nets.append(name)
    if stray_nets:
        faults.append(f"{len(stray_nets)} nets rerouted that the ECO does not touch, "
                      f"first {' '.join(stray_nets[:5])}")

    lines = [f"cells_{kind:<8} {len(names):6d}" for kind, names in kinds.items()]
    lines += [f"cells_disturbed {disturbed:6d}",
              f"fillers_added   {fillers['added']:6d}",
              f"fillers_removed {fillers['removed']:6d}",
              f"pins_moved      {len(moved_pins):6d}",
              f"nets_rerouted   {len(rerouted):6d}",
              f"nets_held       {len(set(base_nets) & set(eco_nets)) - len(rerouted):6d}"]
    for kind, names in kinds.items():
        for name in names:
            lines.append(f"cell {kind} {name} {(eco_cells.get(name) or base_cells[name])[0]}")
    lines += [f"net rerouted {name}" for name in rerouted]
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"eco_changes: {len(faults)} rules broken")
        return 1
    print("eco_changes: only the moved pins, their nets and the changed cells differ from the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
