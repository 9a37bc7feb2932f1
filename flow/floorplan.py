# ----------------------------------------------------------------------------
# floorplan.py  Regions beside the pins of each link
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. Links 0 to 5 enter in bank 6 on the left
# edge and 6 to 11 in bank 3 on the right edge. Left to itself the placer
# pulled the receivers' gearing to the top corners, up to 75 rows from their
# pins (runs/r10-release). So each link's gearing and transmitter is kept in a
# box around its own pins, and each side's bring-up in the strip of its side.
# Boxes for the RGMII ports beside their pins stalled the strict legaliser on
# most seeds (runs/r10-release), so the MACs and the core logic are left free.

import re

LINK_ROWS  = 10    # rows either side of a link's pins
EDGE_WIDTH = 24    # columns from the edge for the gearing

# ---- Pin positions ---------------------------------------------------------

# Tile rows of the link pins, for the sites in constraints/fhs.lpf
# (tests/flow/test_floorplan.py compares them with the device database)
WIDTH, HEIGHT = 125, 94
LINK_PIN_ROWS = [53, 56, 71, 74, 77, 80, 53, 56, 71, 74, 77, 80]

# ---- Regions ---------------------------------------------------------------

for link, row in enumerate(LINK_PIN_ROWS):
    top    = max(1, row - LINK_ROWS)
    bottom = min(HEIGHT, row + LINK_ROWS)
    if link < 6:
        ctx.createRectangularRegion("link%d" % link, 1, top, EDGE_WIDTH, bottom)
    else:
        ctx.createRectangularRegion("link%d" % link, WIDTH - EDGE_WIDTH + 1, top, WIDTH, bottom)

ctx.createRectangularRegion("left_edge", 1, 1, EDGE_WIDTH, HEIGHT)
ctx.createRectangularRegion("right_edge", WIDTH - EDGE_WIDTH + 1, 1, WIDTH, HEIGHT)

# ---- Cells -----------------------------------------------------------------

LINK = re.compile(r"^core\.(?:link_rx_g\[(\d+)\]\.rx\.gear|out_g\[(\d+)\]\.tx)\.")
SIDE = re.compile(r"^clocks\.bringup_(left|right)\.")
IO_CELLS = ("DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "TRELLIS_IO",
            "IOLOGIC", "SIOLOGIC")

counts = {}
for name, cell in ctx.cells:
    if cell.type in IO_CELLS:
        continue
    link = LINK.match(name)
    side = SIDE.match(name)
    if link:
        region = "link%s" % (link.group(1) or link.group(2))
    elif side:
        region = "%s_edge" % side.group(1)
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
