# Engine regions for nextpnr-ecp5 --pre-place
#
# Multiplier rows sit at y = 10, 34 and 58 and block RAM rows at y = 22, 46, 70
# and 82, 52 blocks each. Columns 0 to 76 hold 32 of each per row, so engines
# 0 to 2 take the left part of one multiplier row and the RAM row below it, and
# engine 3 takes the right part of the upper two rows. The other units are left
# free, so gate capture stays at the top pins and the link next to its banks.

REGIONS = {
    "engine_[0]": (0, 1, 76, 28),
    "engine_[1]": (0, 28, 76, 52),
    "engine_[2]": (0, 52, 76, 76),
    "engine_[3]": (77, 1, 126, 52),
}

for unit, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(unit, x0, y0, x1, y1)

counts = dict.fromkeys(REGIONS, 0)
for name, cell in ctx.cells:
    unit = str(name).split(".", 1)[0]
    if unit in REGIONS:
        ctx.constrainCellToRegion(name, unit)
        counts[unit] += 1

# Fail rather than place an empty floorplan when the names change
for unit, count in counts.items():
    print(f"floorplan: {unit} {count} cells")
    if count == 0:
        raise RuntimeError(f"floorplan: no cells of {unit}")
