#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan flop bypassed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def instance(text, name):
    """Span and body of the instance whose escaped name is given."""
    pattern = re.compile(r"\\" + re.escape(name) + r"\s+\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break chain: no instance {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan flop bypassed")
    parser.add_argument("--case", required=True, help="table of the flop to bypass")
    parser.add_argument("--chains", required=True, help="chain table of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    rows = [line.split("\t") for line in Path(options.case).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if len(rows) != 2 or rows[0] != ["chain", "position"]:
        sys.exit(f"break chain: {options.case} must hold a header and one row of chain and position")
    chain, position = int(rows[1][0]), int(rows[1][1])

    order = {}
    for line in Path(options.chains).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if int(fields[0]) == chain:
            order[int(fields[1])] = fields[2].replace("\\", "")
    if position + 1 not in order:
        sys.exit(f"break chain: chain {chain} has no flop after position {position}")

    # The next flop takes the bypassed flop's scan input, so the chain loses
    # exactly one flop and keeps its ends.
    text = Path(options.netlist).read_text()
    bypassed = instance(text, order[position])
    source = re.search(r"\.SI\(([^()]*)\)", bypassed.group(1))
    if not source:
        sys.exit(f"break chain: {order[position]} has no SI connection")
    following = instance(text, order[position + 1])
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({source.group(1)})", following.group(1))
    if count != 1:
        sys.exit(f"break chain: {order[position + 1]} has no single SI connection")
    text = text[:following.start(1)] + body + text[following.end(1):]
    Path(options.output).write_text(text)
    print(f"break chain: chain {chain} bypasses {order[position]} at position {position}")


if __name__ == "__main__":
    main()
