#!/usr/bin/env python3
# ============================================================================
# eco2_netlist.py : netlist edits for the proofs of ECO 2
# ============================================================================
"""Edit a copy of the block's flat netlist for the proofs of ECO 2.

map    connects free spare cells of the ECO's netlist as the gates of ECO 2,
       so that the mapping can be proved against the patched RTL before any
       layout exists.
cut    turns the named flop pins into new input ports, so that a proof
       between two netlists leaves out the next state of those registers.
merge  joins each clone of a clock gate into the gate that it copies, after
       checking that both read the same signals through buffers and
       inverters of the same parity.

Instance names are given as the netlist writes them, without the escape.
"""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Signals that the new gates read, as instance and pin of the ECO's netlist
TAPS = {**{f"nb{bit}": (f"u_fill.beat_user[{bit}]$_DFF_P_", "QN") for bit in range(11, 19)},
        "ntv":   ("_10793_", "Y"),
        "old_d": ("u_query_in.queue_stall$_DFF_P_", "D"),
        "nen":   ("u_regs.dispatch_enable$_DFF_P_", "QN")}

# Gate, spare kind and inputs, each input a tap or an earlier gate
GATES = [
    ("fill_pair_0",  "nand2x1", {"A": "nb11", "B": "nb12"}),
    ("fill_pair_1",  "nand2x1", {"A": "nb13", "B": "nb14"}),
    ("fill_pair_2",  "nand2x1", {"A": "nb15", "B": "nb16"}),
    ("fill_pair_3",  "nand2x1", {"A": "nb17", "B": "nb18"}),
    ("fill_half_0",  "nor2x1",  {"A": "fill_pair_0", "B": "fill_pair_1"}),
    ("fill_half_1",  "nor2x1",  {"A": "fill_pair_2", "B": "fill_pair_3"}),
    ("fill_error_n", "aoi22x1", {"A1": "fill_half_0", "A2": "fill_half_1", "B1": "ntv", "B2": "ntv"}),
    ("fill_error",   "invx1",   {"A": "fill_error_n"}),
    ("stall_next_n", "invx1",   {"A": "old_d"}),
    ("stall_next",   "nor2x1",  {"A": "stall_next_n", "B": "nen"}),
]

# Loads moved from a tap to a gate: instance, pin, old tap, new gate
MOVES = [
    ("load_slew23916",                 "A", "ntv",   "fill_error"),
    ("u_query_in.queue_stall$_DFF_P_", "D", "old_d", "stall_next"),
]

OUTPUT_PINS = ("Y", "QN", "GCLK", "L", "H")
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_\d+_tielo_\d+_net$")

# Cells with one input that pass it on, and whether they invert it
PASSING_CELLS = [(re.compile(r"(BUF|HB)"), False), (re.compile(r"(INV|CKINVDC)"), True)]
CLOCK_GATE = re.compile(r"ICG")
CLONE_NAME = re.compile(r"(.+)_clone_\d+$")


def escaped(name):
    """The name as the netlist writes it, with the escape where it needs one."""
    if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name


# ----------------------------------------------------------------------------
# Netlist text
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, text):
        self.text = text
        self.header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not self.header:
            raise SystemExit("eco2_netlist: no module header")

    def find(self, name):
        """Start, end, cell and pins of one instance statement."""
        name = escaped(name)
        statement = re.compile(r"( *)(\w+) +" + re.escape(name) + r"\s*\((.*?)\);", re.S)
        position = self.text.find(f" {name} ")
        while position >= 0:
            line = self.text.rfind("\n", 0, position) + 1
            match = statement.match(self.text, line)
            if match:
                pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
                return match.start(2), match.end(), match.group(2), pins
            position = self.text.find(f" {name} ", position + 1)
        raise SystemExit(f"eco2_netlist: no instance {name}")

    def instances(self):
        """Every instance statement as cell, name and pins."""
        for cell, name, body in re.findall(r"^ *(\w+) +(\\\S+|\w+)\s*\((.*?)\);", self.text, re.M | re.S):
            if cell not in ("module", "input", "output", "wire"):
                yield cell, name, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}

    def pin(self, name, pin):
        *_, pins = self.find(name)
        if not pins.get(pin):
            raise SystemExit(f"eco2_netlist: {name}/{pin} is not connected")
        return pins[pin]

    def rewrite(self, name, pins):
        start, end, cell, _ = self.find(name)
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        self.text = f"{self.text[:start]}{cell} {escaped(name)} ({connections});{self.text[end:]}"

    def remove(self, name):
        start, end, _, _ = self.find(name)
        line = self.text.rfind("\n", 0, start) + 1
        self.text = self.text[:line] + self.text[end:].removeprefix("\n")

    def declare(self, kind, net):
        if re.search(rf"^ *(wire|input|output)(\s+\[[^\]]+\])?\s+{re.escape(net)}\s*;", self.text, re.M):
            raise SystemExit(f"eco2_netlist: the netlist already has a net {net}")
        first = re.search(r"^ *wire\s", self.text, re.M).start()
        self.text = f"{self.text[:first]} {kind} {net};\n{self.text[first:]}"

    def undeclare(self, net):
        self.text, count = re.subn(rf"^ *wire {re.escape(net)} *;\n", "", self.text, flags=re.M)
        if count != 1:
            raise SystemExit(f"eco2_netlist: {net} is not declared as one wire")

    def add_port(self, net):
        start, end = self.header.span(1)
        self.text = f"{self.text[:start]}{self.header.group(1)},\n    {net}{self.text[end:]}"
        self.header = re.search(r"module\s+\w+\s*\((.*?)\);", self.text, re.S)
        self.declare("input", net)


# ----------------------------------------------------------------------------
# Spare cells as the gates of ECO 2
# ----------------------------------------------------------------------------
def free_spares(netlist, clusters):
    """Spare cells by kind whose inputs are tied and whose output is open."""
    spares = {}
    for cell, name, pins in netlist.instances():
        match = SPARE_NAME.match(name)
        if not match or int(match.group(1)) not in clusters:
            continue
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        if any(pins.get(pin) for pin in OUTPUT_PINS) or not all(TIE_NET.match(net) for net in inputs):
            continue
        spares.setdefault(match.group(2), []).append((int(match.group(1)), int(match.group(3)), name))
    return {kind: [name for *_, name in sorted(names)] for kind, names in spares.items()}


def apply_mapping(netlist, clusters):
    nets = {tap: netlist.pin(instance, pin) for tap, (instance, pin) in TAPS.items()}
    for instance, pin, tap, _ in MOVES:
        if netlist.pin(instance, pin) != nets[tap]:
            raise SystemExit(f"eco2_netlist: {instance}/{pin} is not on {nets[tap]}")

    spares = free_spares(netlist, clusters)
    claims = []
    for gate, kind, inputs in GATES:
        if not spares.get(kind):
            raise SystemExit(f"eco2_netlist: no free {kind} spare left in clusters {clusters}")
        spare = spares[kind].pop(0)
        *_, pins = netlist.find(spare)
        if set(pins) != set(inputs):
            raise SystemExit(f"eco2_netlist: {spare} has pins {sorted(pins)}, not those of {gate}")
        netlist.declare("wire", gate)
        nets[gate] = gate
        netlist.rewrite(spare, {**{pin: nets[source] for pin, source in inputs.items()}, "Y": gate})
        claims.append((gate, spare))

    for instance, pin, _, gate in MOVES:
        *_, pins = netlist.find(instance)
        pins[pin] = nets[gate]
        netlist.rewrite(instance, pins)

    print(f"{'gate':14} {'spare cell':22} inputs")
    for gate, spare in claims:
        *_, pins = netlist.find(spare)
        inputs = " ".join(f"{pin}={net}" for pin, net in pins.items() if pin != "Y")
        print(f"{gate:14} {spare:22} {inputs}")
    for instance, pin, tap, gate in MOVES:
        print(f"{instance}/{pin}: {nets[tap]} -> {gate}")


# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------
def apply_cuts(netlist, points):
    for index, point in enumerate(points):
        instance, _, pin = point.rpartition("/")
        port = f"eco2_cut_{index}"
        *_, pins = netlist.find(instance)
        if not pins.get(pin):
            raise SystemExit(f"eco2_netlist: {point} is not connected")
        print(f"{point}: {pins[pin]} -> input {port}")
        pins[pin] = port
        netlist.add_port(port)
        netlist.rewrite(instance, pins)


# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
def source(drivers, net):
    """First net behind buffers and inverters, and whether it arrives inverted."""
    inverted = False
    while net in drivers:
        cell, pins = drivers[net]
        passing = [invert for pattern, invert in PASSING_CELLS if pattern.match(cell)]
        inputs = [pin_net for pin, pin_net in pins.items() if pin not in OUTPUT_PINS]
        if not passing or len(inputs) != 1:
            break
        inverted ^= passing[0]
        net = inputs[0]
    return net, inverted


def merge_clones(netlist):
    instances = list(netlist.instances())
    drivers = {}
    for cell, _, pins in instances:
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = (cell, pins)
    gates = {name.lstrip("\\"): (cell, pins) for cell, name, pins in instances if CLOCK_GATE.match(cell)}

    merged = 0
    for name, (cell, pins) in gates.items():
        match = CLONE_NAME.match(name)
        if not match:
            continue
        original = match.group(1)
        if original not in gates:
            raise SystemExit(f"eco2_netlist: the clock gate {name} copies no gate {original}")
        _, original_pins = gates[original]
        if set(pins) != set(original_pins):
            raise SystemExit(f"eco2_netlist: {name} and {original} have other pins")
        for pin in sorted(set(pins) - {"GCLK"}):
            theirs, ours = source(drivers, original_pins[pin]), source(drivers, pins[pin])
            if theirs != ours:
                described = [f"{net}{' inverted' if inverted else ''}" for net, inverted in (ours, theirs)]
                raise SystemExit(f"eco2_netlist: {name}/{pin} reads {described[0]}, "
                                 f"{original}/{pin} reads {described[1]}")
        clone_clock, original_clock = pins["GCLK"], original_pins["GCLK"]
        netlist.remove(name)
        netlist.undeclare(clone_clock)
        netlist.text, loads = re.subn(rf"\(\s*{re.escape(clone_clock)}\s*\)", f"({original_clock})", netlist.text)
        print(f"{name} ({cell}): {loads} loads of {clone_clock} moved to {original_clock} of {original}")
        merged += 1
    print(f"{merged} clock gate clones merged")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    actions = parser.add_subparsers(dest="action", required=True)
    mapping = actions.add_parser("map", help="connect spare cells as the gates of ECO 2")
    mapping.add_argument("--clusters", type=int, nargs="+", default=[10, 11])
    cut = actions.add_parser("cut", help="turn flop pins into input ports")
    cut.add_argument("--point", action="append", default=[], help="INSTANCE/PIN, none for a plain copy")
    merge = actions.add_parser("merge", help="join clock gate clones into their original")
    for action in (mapping, cut, merge):
        action.add_argument("netlist")
        action.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        netlist = Netlist(stream.read())
    if args.action == "map":
        apply_mapping(netlist, args.clusters)
    elif args.action == "cut":
        apply_cuts(netlist, args.point)
    else:
        merge_clones(netlist)
    with open(args.output, "w") as stream:
        stream.write(netlist.text)


if __name__ == "__main__":
    sys.exit(main())
