#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : IR-drop feed points under the block's supply bumps
# ============================================================================
"""Print the [power] sources of a block's sign-off configuration.

The texture unit feeds the block from bumps on a square grid, one grid for
each rail, with the VSS grid shifted by half a pitch in both directions. Each
bump feeds each M9 strap of its rail that runs under its pad, at points spread
along the pad.
"""

import argparse
import re
import tomllib


def read_def(path):
    units, die, straps = 1000, None, {}
    net = None
    with open(path) as stream:
        in_special = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net:
                    x = int(match.group(2))
                    straps.setdefault(net, set()).add(x)
    if die is None:
        raise SystemExit(f"bump_sources: no DIEAREA in {path}")
    return units, die, {net: sorted(xs) for net, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--points", type=int, default=3, help="feed points along the strap under a pad")
    parser.add_argument("--check", metavar="TOML",
                        help="exit 1 unless this configuration's [power] sources are the ones printed")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    sources = {}
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"bump_sources: no M9 straps of {net} in {args.def_file}")
    height = (die[3] - die[1]) / units
    pitch = args.pitch
    lines = [f"# written by flow/bump_sources.py from the block's final DEF: bumps every "
             f"{pitch:g} um for each rail, {args.points} points on each strap under each "
             f"{args.pad:g} um pad"]
    # The VDD bumps stand on a square grid from the first VDD strap, and the
    # VSS bumps half a pitch away in both directions. Each bump pad touches
    # every strap of its rail that runs under it.
    first_x = straps["VDD"][0] / units
    right = max(max(xs) for xs in straps.values()) / units
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        xs = [x / units for x in straps[net]]
        points = []
        bump_x = first_x + shift
        while bump_x <= right + args.pad / 2:
            under = [x for x in xs if abs(x - bump_x) <= args.pad / 2]
            y = pitch / 2 + shift
            while y < height:
                for strap in under:
                    for k in range(args.points):
                        offset = (k - (args.points - 1) / 2) * args.pad / max(1, args.points - 1) * 0.75
                        points.append(f'["M9", {strap:.3f}, {y + offset:.3f}]')
                        sources.setdefault(net, []).append(["M9", round(strap, 3), round(y + offset, 3)])
                y += pitch
            bump_x += pitch
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")

    if args.check:
        with open(args.check, "rb") as stream:
            given = tomllib.load(stream).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            found = [[layer, round(x, 3), round(y, 3)] for layer, x, y in given.get(net, [])]
            if found != sources[net]:
                raise SystemExit(f"bump_sources: the {net} feed points of {args.check} do not match "
                                 f"{args.def_file}; paste the output of this script without --check")
        print(f"bump_sources: the feed points of {args.check} match {args.def_file}")
        return
    print("\n".join(lines))


if __name__ == "__main__":
    main()
