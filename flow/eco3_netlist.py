#!/usr/bin/env python3
# ============================================================================
# eco3_netlist.py : netlist edits for the proofs of ECO 3
# ============================================================================
"""Edit a copy of the routed netlist of ECO 3 for its proofs.

map     writes the name map from a claim table: the flop whose function is
        before_n_I becomes register u_query_in.peak_before[I].
check   holds a map to the claim table and to the routed netlist, and refuses
        it unless every mapped flop is a claimed SDFH spare of that bit whose
        D is driven by the claimed gate before_next_I.
rename  gives the mapped flops their register names in a copy of the netlist.
points  prints the D pins of the mapped flops, one INSTANCE/PIN a line.
links   prints the SI pins that the mapped flops feed, directly or through
        buffers, one INSTANCE/PIN a line.
free    moves every load of each mapped flop's output to a new input port,
        so that nothing rests on the flop. A flop whose output is open gets
        the port alone, so that both netlists of a proof have the same ports.

Instance names are given as the netlist writes them, without the escape.
"""

import argparse
import re
import sys

from eco2_netlist import OUTPUT_PINS, PASSING_CELLS, SPARE_NAME, TIE_NET, Netlist, escaped

REGISTER = "u_query_in.peak_before"
BITS = range(4)
FLOP_KIND = re.compile(r"SDFHx1_ASAP7_75t_[RLS]L?$")
REGISTER_NAME = re.compile(re.escape(REGISTER) + r"\[(\d+)\](\$_\w+)?$")
FLOP_FUNCTION = re.compile(r"before_n_(\d+)$")


# ----------------------------------------------------------------------------
# Claim table and map
# ----------------------------------------------------------------------------
def read_claims(path):
    """Rows of a claim table by cell, with each column by its heading."""
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"eco3_netlist: {path} holds no claims")
    heading = lines[0].split("\t")
    for column in ("cell", "kind", "function", "inputs", "output", "drives"):
        if column not in heading:
            raise SystemExit(f"eco3_netlist: {path} has no column {column}")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(heading):
            raise SystemExit(f"eco3_netlist: {path}: {len(fields)} fields in '{line[:60]}'")
        row = dict(zip(heading, fields))
        if row["cell"] in rows:
            raise SystemExit(f"eco3_netlist: {path} claims {row['cell']} twice")
        rows[row["cell"]] = row
    return rows


def pin_list(text):
    return dict(item.split("=", 1) for item in text.split(",") if item)


def read_map(path):
    entries = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"eco3_netlist: {path}: '{line.strip()}' is not CELL REGISTER")
            entries.append(tuple(fields))
    return entries


def write_map(claims, output, suffix):
    flops = {cell: row for cell, row in claims.items() if FLOP_KIND.match(row["kind"])}
    bits = {}
    for cell, row in flops.items():
        match = FLOP_FUNCTION.match(row["function"])
        if not match:
            raise SystemExit(f"eco3_netlist: claimed flop {cell} has function {row['function']}")
        bit = int(match.group(1))
        if bit in bits:
            raise SystemExit(f"eco3_netlist: {bits[bit]} and {cell} both hold before_n_{bit}")
        bits[bit] = cell
    if sorted(bits) != list(BITS):
        raise SystemExit(f"eco3_netlist: the claimed flops hold bits {sorted(bits)}, not {list(BITS)}")
    with open(output, "w") as stream:
        stream.write("# Name map of the claimed flops, written from the claim table\n")
        for bit in BITS:
            stream.write(f"{bits[bit]}\t{REGISTER}[{bit}]{suffix}\n")
            print(f"{bits[bit]:22} {REGISTER}[{bit}]{suffix}")


# ----------------------------------------------------------------------------
# Structural check
# ----------------------------------------------------------------------------
def check_map(netlist, claims, entries):
    """Every reason for which the map is refused, none for a sound map."""
    faults = []
    registers = [register for _, register in entries]
    bits = []
    for register in registers:
        match = REGISTER_NAME.match(register)
        if not match:
            faults.append(f"{register} is no bit of {REGISTER}")
        else:
            bits.append(int(match.group(1)))
    if sorted(bits) != list(BITS) or len(bits) != len(entries):
        faults.append(f"the map names bits {sorted(bits)} of {REGISTER}, not each of {list(BITS)} once")
    cells = [cell for cell, _ in entries]
    if len(set(cells)) != len(cells):
        faults.append("the map names one flop for two bits")
    claimed_flops = {cell for cell, row in claims.items() if FLOP_KIND.match(row["kind"])}
    for cell in sorted(claimed_flops - set(cells)):
        faults.append(f"claimed flop {cell} is not in the map")

    drivers = {}
    named = []
    for cell, name, pins in netlist.instances():
        if REGISTER_NAME.match(name.lstrip("\\")):
            named.append(name)
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers.setdefault(pins[pin], []).append((name.lstrip("\\"), cell, pin))
    for name in named:
        faults.append(f"the netlist already has an instance {name}")

    for cell, register in entries:
        match = REGISTER_NAME.match(register)
        if not match:
            continue
        bit = int(match.group(1))
        flop_net, next_net = f"before_n_{bit}", f"before_next_{bit}"
        spare = SPARE_NAME.match(cell)
        if not spare or spare.group(2) != "sdfhx1":
            faults.append(f"{cell} is no SDFHx1 spare cell")
        row = claims.get(cell)
        if not row:
            faults.append(f"{cell} is not in the claim table")
            continue
        if not FLOP_KIND.match(row["kind"]):
            faults.append(f"{cell} is claimed as {row['kind']}, not as an SDFHx1 flop")
        if row["function"] != flop_net:
            faults.append(f"{cell} is mapped to {register}, but the claim table gives it {row['function']}")
        if pin_list(row["inputs"]).get("D") != next_net:
            faults.append(f"the claim table gives {cell}/D as {pin_list(row['inputs']).get('D')}, not {next_net}")
        try:
            kind, pins = netlist.find(cell)[2:]
        except SystemExit:
            faults.append(f"{cell} is not in the netlist")
            continue
        if kind != row["kind"]:
            faults.append(f"{cell} is a {kind} in the netlist, but claimed as {row['kind']}")
        if pins.get("QN") != flop_net:
            faults.append(f"{cell}/QN is on {pins.get('QN')}, not on {flop_net}")
        if pins.get("D") != next_net:
            faults.append(f"{cell}/D is on {pins.get('D')}, not on {next_net}")
        for pin in ("CLK", "SE"):
            if not pins.get(pin) or TIE_NET.match(pins[pin]):
                faults.append(f"{cell}/{pin} is on {pins.get(pin)}, not on a live net")
        gates = [(name, gate_kind) for name, gate_kind, pin in drivers.get(pins.get("D"), []) if pin == "Y"]
        if len(gates) != 1:
            faults.append(f"{cell}/D is driven by {len(gates)} gate outputs, not by one")
            continue
        gate, gate_kind = gates[0]
        gate_row = claims.get(gate)
        if not gate_row or gate_row["function"] != next_net:
            faults.append(f"{cell}/D is driven by {gate}, which the claim table does not give as {next_net}")
        elif gate_row["kind"] != gate_kind or gate_row["output"] != f"Y={next_net}" \
                or f"{cell}/D" not in gate_row["drives"].split(","):
            faults.append(f"{gate} ({gate_kind}) does not drive {cell}/D as the claim table gives")
    return faults


# ----------------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------------
def rename(netlist, entries):
    for cell, register in entries:
        start, end, kind, _ = netlist.find(cell)
        statement = netlist.text[start:end]
        head = f"{kind} {escaped(cell)}"
        if not statement.startswith(head):
            raise SystemExit(f"eco3_netlist: {cell} is not written as '{head} ('")
        netlist.text = f"{netlist.text[:start]}{kind} {escaped(register)} {statement[len(head):].lstrip()}" \
                       f"{netlist.text[end:]}"
        print(f"{cell} -> {register}")


# ----------------------------------------------------------------------------
# Scan links and free outputs
# ----------------------------------------------------------------------------
def loads_by_net(netlist):
    loads = {}
    for cell, name, pins in netlist.instances():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((name.lstrip("\\"), cell, pin, pins))
    return loads


def scan_links(netlist, entries):
    """SI pins reached from each mapped flop's QN through buffers alone."""
    loads = loads_by_net(netlist)
    links = []
    for cell, _ in entries:
        *_, pins = netlist.find(cell)
        nets = [pins.get("QN")] if pins.get("QN") else []
        while nets:
            net = nets.pop()
            for name, kind, pin, load_pins in loads.get(net, []):
                buffer = [invert for pattern, invert in PASSING_CELLS if pattern.match(kind)] == [False]
                if pin == "SI":
                    links.append(f"{name}/SI")
                elif buffer and load_pins.get("Y"):
                    nets.append(load_pins["Y"])
    return links


def free_outputs(netlist, entries):
    for index, (cell, _) in enumerate(entries):
        port = f"eco3_free_{index}"
        *_, pins = netlist.find(cell)
        net = pins.get("QN")
        moved = 0
        if net:
            pattern = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
            def move(match):
                nonlocal moved
                if match.group(1) in OUTPUT_PINS:
                    return match.group(0)
                moved += 1
                return f".{match.group(1)}({port})"
            netlist.text = pattern.sub(move, netlist.text)
        netlist.add_port(port)
        print(f"{cell}/QN: {moved} loads of {net or 'no net'} -> input {port}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    actions = parser.add_subparsers(dest="action", required=True)
    mapping = actions.add_parser("map", help="write the name map from a claim table")
    mapping.add_argument("--claims", required=True)
    mapping.add_argument("--suffix", default="", help="appended to each register name")
    mapping.add_argument("output")
    check = actions.add_parser("check", help="check a name map against the claims and the netlist")
    check.add_argument("--claims", required=True)
    check.add_argument("--map", required=True)
    check.add_argument("netlist")
    renaming = actions.add_parser("rename", help="give the mapped flops their register names")
    renaming.add_argument("--map", required=True)
    renaming.add_argument("netlist")
    renaming.add_argument("output")
    points = actions.add_parser("points", help="print the D pins of the mapped flops")
    points.add_argument("--map", required=True)
    links = actions.add_parser("links", help="print the SI pins that the mapped flops feed")
    links.add_argument("--map", required=True)
    links.add_argument("netlist")
    free = actions.add_parser("free", help="move the loads of the mapped flops to new inputs")
    free.add_argument("--map", required=True)
    free.add_argument("netlist")
    free.add_argument("output")
    args = parser.parse_args()

    if args.action == "map":
        write_map(read_claims(args.claims), args.output, args.suffix)
    elif args.action == "points":
        for cell, _ in read_map(args.map):
            print(f"{cell}/D")
    elif args.action == "check":
        with open(args.netlist) as stream:
            netlist = Netlist(stream.read())
        faults = check_map(netlist, read_claims(args.claims), read_map(args.map))
        for fault in faults:
            print(f"eco3_netlist: {fault}")
        if faults:
            print(f"eco3_netlist: the map {args.map} is refused ({len(faults)} faults)")
            return 1
        print(f"eco3_netlist: the map {args.map} holds for every flop")
    elif args.action == "links":
        with open(args.netlist) as stream:
            netlist = Netlist(stream.read())
        for link in scan_links(netlist, read_map(args.map)):
            print(link)
    else:
        with open(args.netlist) as stream:
            netlist = Netlist(stream.read())
        if args.action == "rename":
            rename(netlist, read_map(args.map))
        else:
            free_outputs(netlist, read_map(args.map))
        with open(args.output, "w") as stream:
            stream.write(netlist.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
