# ----------------------------------------------------------------------------
# floorplan.py  Edge regions for the gearing of each side
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. Links 0 to 5 enter in bank 6 on the left
# edge and 6 to 11 in bank 3 on the right edge. Each receiver's sclk side, each
# transmitter and each side's bring-up are kept in a strip along their own
# edge, next to their I/O cells, so the 125 MHz gearing never crosses the die.
# Constraining whole halves stalled the strict legaliser
# (runs/r03-half-floorplan), so the rest is left to the placer.

import re

# ---- Regions ---------------------------------------------------------------

ctx.createRectangularRegion("left_edge", 1, 1, 30, 94)
ctx.createRectangularRegion("right_edge", 96, 1, 125, 94)

# ---- Cells -----------------------------------------------------------------

# Receiver sclk side, transmitter and the side's bring-up
EDGE = re.compile(r"^(?:core\.link_rx_g\[(\d+)\]\.rx\.gear|core\.out_g\[(\d+)\]\.tx\.|clocks\.bringup_(left|right)\.)")
IO_CELLS = ("DELAYF", "IDDRX2F", "ODDRX2F", "TRELLIS_IO")

counts = {}
for name, cell in ctx.cells:
    match = EDGE.match(name)
    if not match or cell.type in IO_CELLS:
        continue
    link = match.group(1) or match.group(2)
    left = int(link) < 6 if link is not None else match.group(3) == "left"
    region = "left_edge" if left else "right_edge"
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
