#!/usr/bin/env python3
"""Lower bound of logic tiles that the flip-flops of a netlist need"""
import argparse
import collections
import json
import math
import sys

DEVICE_TILES = 10455


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened JSON of synth_ecp5")
    parser.add_argument("--top", type=int, default=10, help="owners to list")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ff_tiles: FAIL cannot read the netlist: {error}")
        return 1
    tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"ff_tiles: FAIL expected one top module, found {len(tops)}")
        return 1
    top = tops[0]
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
    print(f"ff_tiles: at least {tiles} of {DEVICE_TILES} logic tiles ({100.0 * tiles / DEVICE_TILES:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
