#!/usr/bin/env python3
# ============================================================================
# netlist_ports.py : copy of a netlist with output ports taken off
# ============================================================================
"""Copy a flat Verilog netlist and turn the named output ports into wires.

The equivalence check takes the scan outputs off the reference, so the
netlist loses them too. Their drivers stay and drive a plain wire.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--remove", action="append", required=True, help="output port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"netlist_ports: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.remove:
        if name not in ports:
            raise SystemExit(f"netlist_ports: {args.netlist} has no port {name}")
        ports.remove(name)
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text)
        if count != 1:
            raise SystemExit(f"netlist_ports: {name} is not declared as one output")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
