#!/usr/bin/env python3
"""Lower bound of logic tiles that the flip-flops of a netlist need"""
import argparse
import collections
import math
import sys

import budget_inputs

DEVICE_TILES = 10455


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened JSON of synth_ecp5")
    parser.add_argument("--top", type=int, default=10, help="owners to list")
    parser.add_argument("--ceiling", type=float, help="percent of the tiles that the bound must not pass")
    parser.add_argument("--listed", help="file holding a listed miss of the ceiling: 'tiles N reason'")
    args = parser.parse_args()
    try:
        listed = budget_inputs.listed_miss(args.listed, "tiles") if args.listed else None
        top = budget_inputs.top_module(args.netlist)
    except budget_inputs.InputError as error:
        print(f"ff_tiles: FAIL {error}")
        return 1
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    # Group flip-flops by the nets a whole tile shares, then by the clock enable a slice shares
    groups = collections.defaultdict(collections.Counter)
    for cell in top.get("cells", {}).values():
        if cell.get("type") != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        lsr = connections.get("LSR", ["0"])[0]
        tile_key = (str(connections.get("CLK", ["x"])[0]), f"net {lsr}" if isinstance(lsr, int) else str(lsr),
                    parameters.get("SRMODE", ""), parameters.get("CLKMUX", ""), parameters.get("LSRMUX", ""))
        slice_key = str(connections.get("CE", ["1"])[0]) + parameters.get("CEMUX", "")
        groups[tile_key][slice_key] += 1
    if not groups:
        print("ff_tiles: FAIL no TRELLIS_FF cells")
        return 1

    # Count whole slices per enable and whole tiles per clock and LSR
    tiles = 0
    by_owner = collections.Counter()
    for tile_key, enables in groups.items():
        slices = sum(math.ceil(count / 2) for count in enables.values())
        needed = math.ceil(slices / 4)
        tiles += needed
        lsr = tile_key[1]
        owner = names.get(int(lsr[4:]), lsr).split(".")[0] if lsr.startswith("net ") else "no LSR"
        by_owner[owner] += needed
    flip_flops = sum(sum(enables.values()) for enables in groups.values())
    print(f"ff_tiles: {flip_flops} flip-flops in {len(groups)} clock and LSR groups")
    for owner, count in by_owner.most_common(args.top):
        print(f"ff_tiles:   {owner:24s} {count:6d} tiles")
    percent = 100.0 * tiles / DEVICE_TILES
    print(f"ff_tiles: at least {tiles} of {DEVICE_TILES} logic tiles ({percent:.1f}%)")
    if args.ceiling is None:
        return 0

    # Hold the bound under its ceiling, or at or below a listed miss until the image fits
    limit = math.floor(DEVICE_TILES * args.ceiling / 100)
    if tiles > limit and listed and tiles <= listed[0]:
        print(f"ff_tiles: MISS (listed) {tiles} tiles is over the ceiling of {limit} ({args.ceiling:g}%); "
              f"listed at {listed[0]}: {listed[1]}")
        return 0
    if tiles > limit:
        print(f"ff_tiles: FAIL {tiles} tiles is over the ceiling of {limit} ({args.ceiling:g}%)"
              + (f" and over its listed figure {listed[0]}" if listed else ""))
        return 1
    if listed:
        print(f"ff_tiles: FAIL {tiles} tiles is within the ceiling, so the listed miss at {listed[0]} must be removed")
        return 1
    print(f"ff_tiles: PASS {tiles} tiles, ceiling {limit} ({args.ceiling:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
