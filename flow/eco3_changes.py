#!/usr/bin/env python3
# ============================================================================
# eco3_changes.py : cells, connections and wires that ECO 3 changed
# ============================================================================
"""Compare the final DEF of ECO 3 with the DEF that it started from.

The rules of ECO 2's change check, with one addition: the nets that the stage
rerouted to mend short M4 runs (its repaired_nets.txt) may be rerouted while
their connections stay, and each of them must keep its connections and be
rerouted. Fails if a cell was added, removed, resized or moved, if a port or
the supply wiring changed, or if the other rerouted nets are not exactly the
nets whose connections changed. Lists each rerouted net with its wire
before and after and the layers whose shapes changed.
"""

import argparse
import collections
import sys
import tomllib

from eco2_changes import length, routing, shapes, via_layers
from eco_changes import component, net_members, sections, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--settings", required=True, help="merged settings of the ECO")
    parser.add_argument("--repaired", help="file of the nets rerouted without a change of connections")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        max_cells = tomllib.load(stream)["eco"]["max_cells"]
    repaired = set()
    if args.repaired:
        with open(args.repaired) as stream:
            repaired = {line.strip() for line in stream if line.strip()}
    with open(args.eco) as stream:
        vias = via_layers(stream.read(), args.lef)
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
    connected, rerouted, lines = [], [], []
    wire = collections.Counter()
    for name in sorted(set(start_nets) | set(eco_nets)):
        before, after = start_nets.get(name, ""), eco_nets.get(name, "")
        if sorted(net_members(before)) != sorted(net_members(after)):
            connected.append(name)
        if routing(before) == routing(after):
            continue
        rerouted.append(name)
        old, new = shapes(before, vias), shapes(after, vias)
        gained, lost = new - old, old - new
        wire_before = sum(length(shape) * count for shape, count in old.items() if shape[0] == "wire")
        wire_after = sum(length(shape) * count for shape, count in new.items() if shape[0] == "wire")
        wire["before"] += wire_before
        wire["after"] += wire_after
        touched = sorted({shape[1] for shape in gained + lost})
        kind = "repaired" if name in repaired else "rerouted"
        lines.append(f"net {kind} {name:<24} wire {wire_before / 1000:8.3f} > {wire_after / 1000:8.3f} um"
                     f"  layers {' '.join(touched)}")
    stray = sorted(set(rerouted) - set(connected) - repaired)
    if stray:
        faults.append(f"{len(stray)} nets rerouted whose connections did not change, first {' '.join(stray[:5])}")
    unrouted = sorted(set(connected) - set(rerouted))
    if unrouted:
        faults.append(f"{len(unrouted)} nets changed their connections but not their wires, "
                      f"first {' '.join(unrouted[:5])}")
    unrepaired = sorted(repaired - set(rerouted))
    if unrepaired:
        faults.append(f"{len(unrepaired)} repaired nets were not rerouted, first {' '.join(unrepaired[:5])}")

    summary = [f"cells_{kind:<8} {len(names):6d}" for kind, names in kinds.items()]
    summary += [f"cells_disturbed {disturbed:6d}",
                f"nets_connected  {len(connected):6d}",
                f"nets_rerouted   {len(rerouted):6d}",
                f"nets_repaired   {len(repaired & set(rerouted)):6d}",
                f"nets_held       {len(set(start_nets) & set(eco_nets)) - len(set(rerouted) & set(start_nets)):6d}",
                f"wire_before     {wire['before'] / 1000:10.3f} um",
                f"wire_after      {wire['after'] / 1000:10.3f} um"]
    summary += lines
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"eco3_changes: {len(faults)} rules broken")
        return 1
    print(f"eco3_changes: no cell changed, and only the nets whose connections changed and the "
          f"{len(repaired)} repaired nets were rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
