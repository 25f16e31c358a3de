#!/usr/bin/env python3
# ============================================================================
# coupling_changes.py : capacitance of nets between two extractions
# ============================================================================
"""Compare the parasitics of named nets between two SPEF files of the same
design: total, grounded and coupling capacitance, with each neighbour whose
coupling changed. With --changed, list every net whose total changed,
largest change first, optionally only those whose name holds a pattern.
"""

import argparse
import collections
import re
import sys


def read_spef(path):
    """{net: (total, grounded, Counter of coupling by neighbour)} in fF."""
    names, nets = {}, {}
    with open(path) as stream:
        text = stream.read()
    scale = {"PF": 1000.0, "FF": 1.0}[re.search(r"^\*C_UNIT 1 (\w+)", text, re.M).group(1).upper()]
    mapping = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    for line in (mapping.group(1) if mapping else "").splitlines():
        key, _, value = line.partition(" ")
        names[key] = value.strip().replace("\\", "")
    for block in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M):
        name = names.get(block.group(1), block.group(1))
        caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES|\Z)", block.group(3), re.S | re.M)
        rows = [line.split() for line in (caps.group(1) if caps else "").splitlines()]
        own = {row[1] for row in rows if len(row) == 3}
        grounded, coupling = 0.0, collections.Counter()
        for row in rows:
            if len(row) == 3:
                grounded += float(row[2]) * scale
            elif len(row) == 4:
                node = row[2] if row[1] in own else row[1]
                prefix = node.split(":")[0]
                coupling[names.get(prefix, prefix)] += float(row[3]) * scale
        nets[name] = (float(block.group(2)) * scale, grounded, coupling)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--changed", action="store_true")
    parser.add_argument("--match", default="", help="with --changed, only nets whose name holds this")
    parser.add_argument("--floor", type=float, default=0.001, help="fF below which a change is left out")
    args = parser.parse_args()

    before, after = read_spef(args.before), read_spef(args.after)
    for net in args.net:
        if net not in before or net not in after:
            sys.exit(f"coupling_changes: {net} is not in both files")
        (total_a, ground_a, couple_a), (total_b, ground_b, couple_b) = before[net], after[net]
        print(f"{net}: total {total_a:.4f} > {total_b:.4f} fF ({total_b - total_a:+.4f}), "
              f"grounded {ground_a:.4f} > {ground_b:.4f} fF")
        deltas = sorted(((couple_b[other] - couple_a[other], other) for other in set(couple_a) | set(couple_b)),
                        key=lambda item: (-abs(item[0]), item[1]))
        for delta, other in deltas:
            if abs(delta) >= args.floor:
                print(f"    {other:<40} {couple_a[other]:8.4f} > {couple_b[other]:8.4f} fF ({delta:+.4f})")
    if args.changed:
        rows = []
        for net in set(before) | set(after):
            total_a = before[net][0] if net in before else 0.0
            total_b = after[net][0] if net in after else 0.0
            if abs(total_b - total_a) >= args.floor and args.match in net:
                rows.append((total_b - total_a, net, total_a, total_b))
        print(f"coupling_changes: {len(rows)} nets{' holding ' + args.match if args.match else ''} "
              f"changed their total by {args.floor} fF or more")
        for delta, net, total_a, total_b in sorted(rows, key=lambda row: (-abs(row[0]), row[1])):
            print(f"{net:<44} {total_a:9.4f} > {total_b:9.4f} fF ({delta:+.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
