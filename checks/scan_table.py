#!/usr/bin/env python3
# ============================================================================
# scan_table.py : chain table of the block for the scan shift bench
# ============================================================================

import argparse
import sys
from pathlib import Path

BLOCK_CHAINS = 21
LANES = 8
LANE_CHAINS = 2
PROBE_SHARES = (0.0, 0.25, 0.5, 0.75, 1.0)


def read_chains(path):
    """Flops of each chain of one level, in shift order from scan_in."""
    rows = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    if not rows or rows[0][:3] != ["chain", "position", "flop"]:
        sys.exit(f"scan table: {path} has no chain table header")
    chains = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) < 3:
            sys.exit(f"scan table: {path} line {number} cannot be read: {row}")
        chains.setdefault(int(row[0]), {})[int(row[1])] = row[2]
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            sys.exit(f"scan table: chain {chain} of {path} has gaps in its positions")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered


def escaped(name):
    """Verilog escaped identifier of an instance named as in the chain table."""
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser(description="chain table of the block for the scan shift bench")
    parser.add_argument("--lane", required=True, help="chain table of the lane")
    parser.add_argument("--block", required=True, help="chain table of the top level")
    parser.add_argument("--output", required=True, help="include file for the bench")
    options = parser.parse_args()

    lane = read_chains(options.lane)
    block = read_chains(options.block)
    if sorted(lane) != list(range(LANE_CHAINS)):
        sys.exit(f"scan table: the lane has chains {sorted(lane)}, not 0 to {LANE_CHAINS - 1}")

    # Block chains 2i and 2i + 1 run through lane i, the rest through the top.
    chains = {}
    for index in range(LANES):
        for port in range(LANE_CHAINS):
            chains[LANE_CHAINS * index + port] = [f"u_lane_{index}.{escaped(flop)}" for flop in lane[port]]
    for chain, flops in block.items():
        if chain in chains:
            sys.exit(f"scan table: top-level chain {chain} is also a lane chain")
        chains[chain] = [escaped(flop) for flop in flops]
    if sorted(chains) != list(range(BLOCK_CHAINS)):
        sys.exit(f"scan table: chains {sorted(chains)}, not 0 to {BLOCK_CHAINS - 1}")

    probes = []
    for chain in range(BLOCK_CHAINS):
        length = len(chains[chain])
        positions = sorted({round(share * (length - 1)) for share in PROBE_SHARES})
        probes += [(chain, position, chains[chain][position]) for position in positions]

    lengths = [len(chains[chain]) for chain in range(BLOCK_CHAINS)]
    lines = [
        "// written by checks/scan_table.py from the chain tables of both levels",
        f"localparam int CHAINS = {BLOCK_CHAINS};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int FLOPS = {sum(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int PROBES = {len(probes)};",
        f"localparam int PROBE_CHAIN [PROBES] = '{{{', '.join(str(chain) for chain, _, _ in probes)}}};",
        f"localparam int PROBE_POSITION [PROBES] = '{{{', '.join(str(position) for _, position, _ in probes)}}};",
        "wire [PROBES-1:0] probe;",
    ]
    for index, (_, _, flop) in enumerate(probes):
        lines.append(f"assign probe[{index}] = dut.{flop}.QN;")
    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"scan table: {BLOCK_CHAINS} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{len(probes)} flops probed")


if __name__ == "__main__":
    main()
