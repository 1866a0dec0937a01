#!/usr/bin/env python3
"""Placement picture

Draws the placed cells of a routed nextpnr JSON as a small PNG, one colour per
top-level unit, so that a run record can show where each unit landed.
"""
import argparse
import json
import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("engine_[0]", (230, 60, 60)),
    ("engine_[1]", (60, 160, 60)),
    ("engine_[2]", (60, 90, 230)),
    ("engine_[3]", (230, 160, 30)),
    ("gates", (160, 60, 200)),
    ("link", (30, 190, 190)),
    ("slow", (200, 100, 160)),
    ("capture", (250, 230, 0)),
    ("sdram", (255, 255, 255)),
    ("host", (0, 100, 0)),
    ("ethernet", (0, 100, 0)),
    ("snapshot", (110, 70, 40)),
    ("sequencer", (120, 120, 0)),
    ("timer", (120, 120, 0)),
    ("supervision", (0, 0, 0)),
    ("registers", (110, 70, 40)),
    ("jtag", (110, 70, 40)),
]
OTHER = (150, 150, 150)
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


def colour_of(name):
    unit = name.split(".", 1)[0]
    for key, colour in UNIT_COLOURS:
        if unit == key:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # collect placed cells
    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no modules in " + args.routed_json)
    top = next(iter(modules.values()))
    cells = []
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL_PATTERN.match(bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), cell.get("type", ""), name))
    if not cells:
        sys.exit("placement_png: no placed cells in " + args.routed_json)
    print(f"placement_png: {len(cells)} placed cells")

    # paint one square per tile, DSP and EBR tiles outlined in dark grey
    columns = max(c[0] for c in cells) + 2
    rows = max(c[1] for c in cells) + 2
    scale = args.scale
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for x, y, kind, name in cells:
        colour = colour_of(name)
        if kind in ("MULT18X18D", "DP16KD", "ALU54B"):
            colour = tuple(max(0, c - 80) for c in colour)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(args.png, columns * scale, rows * scale, pixels)
    print(f"placement_png: wrote {args.png} ({columns * scale} x {rows * scale})")


if __name__ == "__main__":
    main()
