#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain order of the scan flops by location
# ============================================================================
"""Order the scan flops of each clock into chains by their placed location.

The flops of one clock are shared out over its chains in bands along the edge
that holds their scan ports, and each chain runs out from that edge through
its band and back, so that both of its ends lie near its ports.
"""

import argparse
import tomllib


def read_table(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


def port_edge(port, die):
    """The die edge that a scan port stands on."""
    x, y = port
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def round_trip(flops, edge, stripe_width):
    """Order flops out from the port edge and back, so both chain ends lie near it.

    The flops are split across the edge into two halves. The chain runs away
    from the edge through the first half in stripes, up and down each stripe,
    and comes back through the second half.
    """
    if edge in ("west", "east"):
        depth = (lambda f: f["x"]) if edge == "west" else (lambda f: -f["x"])
        along = lambda f: f["y"]
    else:
        depth = (lambda f: f["y"]) if edge == "south" else (lambda f: -f["y"])
        along = lambda f: f["x"]
    ranked = sorted(flops, key=lambda f: (along(f), depth(f), f["name"]))
    halves = (ranked[:len(ranked) // 2], ranked[len(ranked) // 2:])
    order = []
    for turn, half in enumerate(halves):
        if not half:
            continue
        start = min(depth(f) for f in half)
        stripes = {}
        for flop in half:
            stripes.setdefault(int((depth(flop) - start) // stripe_width), []).append(flop)
        keys = sorted(stripes, reverse=bool(turn))
        for step, key in enumerate(keys):
            stripe = sorted(stripes[key], key=lambda f: (along(f), f["name"]))
            if step % 2 == turn:
                stripe.reverse()
            order.extend(stripe)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--die", required=True, help="die box as x0 y0 x1 y1 in um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        scan = tomllib.load(stream)["scan"]
    flops = [{"name": name, "x": float(x), "y": float(y), "clock": clock}
             for name, x, y, clock in read_table(args.flops)]
    ports = {name: (float(x), float(y)) for name, x, y in read_table(args.ports)}
    die = [float(value) for value in read_table(args.die)[0]]

    unknown = sorted({flop["clock"] for flop in flops} - set(scan["clocks"]))
    if unknown:
        raise SystemExit(f"scan_chains: flops on clocks without a chain: {' '.join(unknown)}")

    lines = ["# written by flow/scan_chains.py"]
    report = ["chain\tposition\tflop\tclock"]
    for clock in dict.fromkeys(scan["clocks"]):
        chains = [port for port, chain_clock in zip(scan["ports"], scan["clocks"])
                  if chain_clock == clock]
        for chain in chains:
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in ports:
                    raise SystemExit(f"scan_chains: no port {port}")
        edge = port_edge(ports[f"scan_in[{chains[0]}]"], die)
        along = (lambda f: f["y"]) if edge in ("west", "east") else (lambda f: f["x"])
        members = sorted((flop for flop in flops if flop["clock"] == clock),
                         key=lambda flop: (along(flop), flop["name"]))
        if len(members) < len(chains):
            raise SystemExit(f"scan_chains: {len(members)} flops on {clock} for {len(chains)} chains")

        # Bands along the port edge, the chain with the lowest port first
        chains.sort(key=lambda chain: along(dict(zip("xy", ports[f"scan_in[{chain}]"]))))
        share, extra = divmod(len(members), len(chains))
        first = 0
        for index, chain in enumerate(chains):
            count = share + (1 if index < extra else 0)
            band = members[first:first + count]
            first += count
            order = round_trip(band, edge, scan["stripe_width"])
            scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            lines.append(f"chain_start {{{scan_in}}} {{{order[0]['name']}}}")
            for before, after in zip(order, order[1:]):
                lines.append(f"chain_link {{{before['name']}}} {{{after['name']}}}")
            lines.append(f"chain_end {{{order[-1]['name']}}} {{{scan_out}}}")
            for position, flop in enumerate(order):
                report.append(f"{chain}\t{position}\t{flop['name']}\t{clock}")
            print(f"scan_chains: chain {chain} on {clock}, {len(order)} flops")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
