#!/usr/bin/env python3
# ============================================================================
# power_groups.py : power by group, SRAM clocks and gates
# ============================================================================
"""Tables of a sign-off run's power: groups, each SRAM's clock pin and open
share, the SRAM clock gates and their buffers, and the open share of every
SRAM of the block from a counted simulator run.

Each run is LEVEL=FOLDER, a folder written by the sign-off command. A lane
run also needs --netlist LEVEL=FILE, the routed netlist, to find the buffer
in front of each SRAM clock pin. A top run names its lane run with
--lane TOP=LANE, and its groups are also given with the lanes added in.
"""

import argparse
import collections
import json
import os
import re
import statistics
import sys

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]


def pairs(values):
    return dict(value.split("=", 1) for value in values or [])


def read_figures(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    power = report["checks"]["power"]
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    return figures, power.get("notes", [])


def read_instances(folder):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    rows = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as stream:
        next(stream)
        for line in stream:
            name, cell, *values = line.rstrip("\n").split("\t")
            rows[name] = (cell, *map(float, values))
    return rows


def read_activity(folder):
    """{pin: (transitions per second, duty)}."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    rows = {}
    with open(os.path.join(folder, "activity", "activity.tcl")) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                rows[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return rows


def clock_pin_energy(folder):
    """{macro cell: pJ per clock pin edge, rise and fall averaged}."""
    energy = {}
    power = os.path.join(folder, "power")
    for name in sorted(os.listdir(power)):
        if not (name.startswith("macro") and name.endswith(".lib")):
            continue
        with open(os.path.join(power, name)) as stream:
            text = stream.read()
        for cell in re.finditer(r"cell\((\w+)\)\s*\{(.*?)\n\}", text, re.S):
            pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", cell.group(2), re.S)
            if not pin:
                continue
            values = [float(item) for group in re.findall(r'values \("([^"]*)"\)', pin.group(1))
                      for item in group.split(",")[:1]]
            if values:
                energy[cell.group(1)] = sum(values) / len(values)
    return energy


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for text_of in body.split(";"):
        found = statement.match(text_of)
        if not found or found.group(1) in ("wire", "input", "output", "assign", "module"):
            continue
        name = found.group(2).lstrip("\\").strip()
        instances[name] = (found.group(1), dict(connection.findall(found.group(3))))
    return instances


def sram_clock_drivers(netlist):
    """{SRAM instance: driver instance of its clock pin}."""
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return {name: drivers.get(pins.get("clk"))
            for name, (cell, pins) in netlist.items() if cell.startswith("fakeram")}


def read_counts(path):
    """{lane: {SRAM: (cycles, clock edges, unknown edges, enabled cycles)}}."""
    pattern = re.compile(r"^SRAM_CLOCK \S*\.(u_lane_\d+)\.(\S+)\.u_clock_counts (\d+) (\d+) (\d+) (\d+)")
    counts = collections.defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                counts[found.group(1)][found.group(2)] = tuple(map(int, found.groups()[2:]))
    return counts


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def microwatts(value):
    return f"{value * 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--netlist", action="append", help="LEVEL=FILE, routed netlist of a lane run")
    parser.add_argument("--lane", action="append", help="TOP=LANE, the lane run that a top run counts")
    parser.add_argument("--counts", help="simulator log with SRAM_CLOCK lines of every lane")
    arguments = parser.parse_args()

    runs = pairs(arguments.run)
    netlists = pairs(arguments.netlist)
    lanes_of = pairs(arguments.lane)
    figures = {level: read_figures(folder) for level, folder in runs.items()}

    # Groups
    header = ["group (mW)"] + list(runs)
    rows = [["total"] + [f"{figures[level][0]['power_mw']:.3f}" for level in runs]]
    rows += [[group] + [f"{figures[level][0][group + '_power_mw']:.3f}" for level in runs] for group in GROUPS]
    rows.append(["energy (nJ)"] + [f"{figures[level][0]['workload_energy_nj']:.2f}" for level in runs])
    table("Power by group, report.json of each run (check power)", header, rows)
    for level in runs:
        for note in figures[level][1]:
            print(f"  {level}: {note}")

    # Lanes added into each top
    for top, lane in lanes_of.items():
        copies = sum(1 for cell, *_ in read_instances(runs[top]).values() if cell == "nts_lane")
        top_figures, lane_figures = figures[top][0], figures[lane][0]
        rows = []
        for group in ["power"] + [group + "_power" for group in GROUPS]:
            own = top_figures[group + "_mw"]
            if group in ("power", "macro_power"):
                own -= copies * lane_figures["power_mw"]
            own = round(own, 6) + 0.0
            rows.append([group.replace("_power", "") if group != "power" else "total",
                         f"{own:.3f}", f"{lane_figures[group + '_mw']:.3f}",
                         f"{own + copies * lane_figures[group + '_mw']:.3f}"])
        table(f"{top} with its {copies} lanes from {lane} (mW)",
              ["group", "top alone", "one lane", f"top and {copies} lanes"], rows)

    # SRAMs, gates and buffers of each lane run
    for level, folder in runs.items():
        if level not in netlists:
            continue
        instances = read_instances(folder)
        activity = read_activity(folder)
        energy = clock_pin_energy(folder)
        drivers = sram_clock_drivers(read_netlist(netlists[level]))
        clock_rate = activity["clk"][0]
        rows, clock_total, liberty_total = [], 0.0, 0.0
        for name in sorted(drivers):
            cell, internal, switching, leakage, total = instances[name]
            rate = activity[name + ".clk"][0]
            clock_pin = rate * energy[cell] * 1e-12
            clock_total += clock_pin
            liberty_total += total
            rows.append([name, cell, f"{rate / clock_rate * 100:.2f}", f"{rate:.4g}",
                         milliwatts(clock_pin), milliwatts(internal), milliwatts(total)])
        rows.append(["all", "", "", "", milliwatts(clock_total), "", milliwatts(liberty_total)])
        fixed = figures[level][0]["macro_power_mw"] - liberty_total * 1e3
        per_edge = ", ".join(f"{cell} {value} pJ" for cell, value in sorted(energy.items()))
        table(f"{level}: SRAM clock pins (activity of the power run; an edge costs {per_edge})",
              ["SRAM", "cell", "open %", "clk pin edges/s", "clk pin mW", "internal mW", "Liberty total mW"], rows)
        print(f"  fixed share in the macro group: {fixed:.3f} mW")

        rows, gate_total, buffer_total = [], 0.0, 0.0
        for name in sorted(drivers):
            gate = name.replace(".u_ram", ".u_gate.u_icg")
            buffer = drivers[name]
            gate_power = instances[gate][4] if gate in instances else None
            buffer_power = instances[buffer][4] if buffer in instances else 0.0
            gate_total += gate_power or 0.0
            buffer_total += buffer_power
            rows.append([name, gate if gate_power is not None else "none",
                         microwatts(gate_power) if gate_power is not None else "-",
                         buffer, instances[buffer][0] if buffer in instances else "-",
                         microwatts(buffer_power)])
        rows.append(["all", "", microwatts(gate_total), "", "", microwatts(buffer_total)])
        table(f"{level}: SRAM clock gates and the buffer at each SRAM clock pin (instances.tsv)",
              ["SRAM", "gate", "gate uW", "buffer", "cell", "buffer uW"], rows)
        print(f"  gates and buffers together: {(gate_total + buffer_total) * 1e3:.3f} mW")

        # Clock network by part
        sram_buffers = set(drivers.values())
        parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, total) in instances.items():
            if cell.startswith("ICG"):
                part = "clock gates"
            elif name in sram_buffers:
                part = "SRAM clock buffers"
            elif name.startswith(("clkbuf", "clkload")):
                part = "other clock buffers"
            else:
                continue
            entry = parts[part]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += total
        rows = [[part, count, milliwatts(internal), milliwatts(switching), milliwatts(total)]
                for part, (count, internal, switching, total) in sorted(parts.items())]
        rows.append(["all", sum(entry[0] for entry in parts.values()), "", "",
                     milliwatts(sum(entry[3] for entry in parts.values()))])
        table(f"{level}: clock network by part (instances.tsv; clock group {figures[level][0]['clock_power_mw']:.3f} mW)",
              ["part", "cells", "internal mW", "switching mW", "total mW"], rows)

    # Open share of every SRAM of the block
    if arguments.counts:
        counts = read_counts(arguments.counts)
        if not counts:
            sys.exit(f"power_groups: no SRAM_CLOCK line in {arguments.counts}")
        srams = sorted({sram for lane in counts.values() for sram in lane})
        lanes = sorted(counts, key=lambda lane: int(lane.split("_")[-1]))
        rows = []
        for sram in srams:
            shares = [counts[lane][sram][1] / counts[lane][sram][0] * 100 for lane in lanes]
            rows.append([sram] + [f"{share:.2f}" for share in shares]
                        + [f"{min(shares):.2f}", f"{max(shares):.2f}", f"{statistics.mean(shares):.2f}"])
        table("Open share of each SRAM's clock in the simulator run (% of cycles)",
              ["SRAM"] + lanes + ["min", "max", "mean"], rows)
        unknown = {entry[2] for lane in counts.values() for entry in lane.values()}
        mismatched = [(lane, sram) for lane in counts for sram, entry in counts[lane].items()
                      if entry[1] != entry[3]]
        cycles = {entry[0] for lane in counts.values() for entry in lane.values()}
        print(f"  cycles {sorted(cycles)}, edges through an unknown value {sorted(unknown)}, "
              f"SRAMs whose clock edges differ from their enabled cycles: {len(mismatched)}")
        for level in runs:
            if level not in netlists:
                continue
            activity = read_activity(runs[level])
            if not any(name.endswith(".u_gate.u_icg.GCLK") for name in activity):
                continue
            clock_rate = activity["clk"][0]
            rows = []
            for sram in srams:
                share = activity[sram + ".u_ram.clk"][0] / clock_rate * 100
                matches = [lane for lane in lanes
                           if abs(counts[lane][sram][1] / counts[lane][sram][0] * 100 - share) < 0.05]
                rows.append([sram, f"{share:.2f}", " ".join(matches) or "none"])
            table(f"{level}: open share in the power run against the simulator run's lanes",
                  ["SRAM", "power run %", "lanes within 0.05 %"], rows)

            # Clock pin power of each lane at its own open shares
            energy = clock_pin_energy(runs[level])
            instances = read_instances(runs[level])
            rows, totals = [], []
            for lane in lanes:
                power = sum(counts[lane][sram][1] / counts[lane][sram][0] * clock_rate
                            * energy[instances[sram + ".u_ram"][0]] * 1e-12 for sram in srams)
                totals.append(power)
                rows.append([lane, milliwatts(power)])
            rows.append(["sum", milliwatts(sum(totals))])
            table(f"SRAM clock pin power of each lane at its own open shares ({level}'s energy)",
                  ["lane", "clk pins mW"], rows)


if __name__ == "__main__":
    main()
