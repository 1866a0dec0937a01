#!/usr/bin/env python3
"""Compare the scope's cells in the whole image with its out-of-context netlist."""

import argparse
import collections
import json
import sys

COUNTED = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def fail(message):
    print(f"scope-image: FAIL {message}", flush=True)
    sys.exit(1)


def top_module(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def part_of(name):
    """Submodule instance of a cell name inside the unit, as the budget names it."""
    return name.split(".", 1)[0] if "." in name else "(unit)"


def count_parts(cells):
    totals = collections.Counter()
    for name, cell in cells:
        totals[part_of(name)] += COUNTED.get(cell["type"], 0)
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True, help="flattened JSON of the whole image")
    parser.add_argument("--ooc", required=True, help="JSON of the unit synthesized alone")
    parser.add_argument("--instance", default="capture")
    parser.add_argument("--allocation", type=int, default=3500)
    args = parser.parse_args()
    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(f"scope-image: {'PASS' if ok else 'FAIL'} {text}", flush=True)
        passed += ok
        failed += not ok

    # Collect the unit's cells in both netlists
    print(f"scope-image: reading {args.image} and {args.ooc}", flush=True)
    image = top_module(args.image)
    alone = top_module(args.ooc)
    prefix = args.instance + "."
    unit_cells = [(name[len(prefix):], cell) for name, cell in image.get("cells", {}).items()
                  if name.startswith(prefix) and cell.get("type") in COUNTED]
    alone_cells = [(name, cell) for name, cell in alone.get("cells", {}).items() if cell.get("type") in COUNTED]
    if not unit_cells:
        fail(f"no LUT4, CCU2C or DPR16X4 named under {prefix} in {args.image}")
    if not alone_cells:
        fail(f"no LUT4, CCU2C or DPR16X4 in {args.ooc}")

    # Find the driver and the instances that name every net bit of the image
    namers = collections.defaultdict(set)
    for name, net in image.get("netnames", {}).items():
        if "." in name:
            for bit in net.get("bits", []):
                namers[bit].add(name.split(".", 1)[0])
    driver = {}
    for name, cell in image.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    driver[bit] = name

    # A LUT4 named in the unit belongs to another instance when every input comes from that
    # instance and its output net is also one of that instance's own nets
    outside = collections.Counter()
    for name, cell in unit_cells:
        if cell["type"] != "LUT4":
            continue
        sources = set()
        for port in "ABCD":
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int) and bit in driver:
                    sources.add(driver[bit].split(".", 1)[0] if "." in driver[bit] else "(top)")
        output = cell.get("connections", {}).get("Z", [None])[0]
        if len(sources) == 1 and args.instance not in sources and sources <= namers.get(output, set()):
            outside[sources.pop()] += 1

    # Report by submodule
    image_parts = count_parts(unit_cells)
    alone_parts = count_parts(alone_cells)
    print(f"scope-image: {'part':20s} {'alone':>7s} {'image':>7s}")
    for part in sorted(set(image_parts) | set(alone_parts)):
        print(f"scope-image: {part:20s} {alone_parts[part]:7d} {image_parts[part]:7d}")
    image_total = sum(image_parts.values())
    alone_total = sum(alone_parts.values())
    moved = sum(outside.values())
    print(f"scope-image: {'total':20s} {alone_total:7d} {image_total:7d}")
    for owner, number in outside.most_common():
        print(f"scope-image: {number} LUT4 under {prefix} drive a net of {owner} from {owner} alone")

    result(image_total <= args.allocation,
           f"{image_total} LUT4-eq under {prefix} in the image, allocation {args.allocation}")
    result(image_total - moved <= args.allocation,
           f"{image_total - moved} LUT4-eq without the {moved} LUT4 of other instances")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
