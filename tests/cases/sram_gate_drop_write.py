#!/usr/bin/env python3
# ============================================================================
# sram_gate_drop_write.py : routed lane with one gate's write term dropped
# ============================================================================
"""Write a copy of a routed lane netlist in which one SRAM gate's enable
loses its write term: ENA becomes ENA and not the macro's we_in, from two
new cells, so the gate stays closed on every write of that macro."""

import argparse
import re
import sys
from pathlib import Path


def connection(block, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", block)
    if not match:
        sys.exit(f"sram_gate_drop_write: no {pin} connection in {block[:80]!r}")
    return match


def instance(text, name):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s*\(.*?\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"sram_gate_drop_write: no instance {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="g_latent[0].u_bank")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    macro = instance(text, f"{options.bank}.u_ram")
    write = connection(macro.group(0), "we_in").group(1)
    gate = instance(text, f"{options.bank}.u_gate.u_icg")
    enable = connection(gate.group(0), "ENA")

    block = gate.group(0)
    block = block[:enable.start(1)] + "gate_enable_read_only" + block[enable.end(1):]
    added = (f"\n INVx1_ASAP7_75t_R gate_write_inverter (.A({write}),\n    .Y(gate_write_n));"
             f"\n AND2x2_ASAP7_75t_R gate_write_dropped (.A({enable.group(1)}),\n"
             f"    .B(gate_write_n),\n    .Y(gate_enable_read_only));")
    text = text[:gate.start()] + block + added + text[gate.end():]
    Path(options.output).write_text(text)
    print(f"sram_gate_drop_write: {options.bank}.u_gate.u_icg/ENA is now {enable.group(1)} and not {write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
