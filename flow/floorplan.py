# ----------------------------------------------------------------------------
# floorplan.py  Regions beside the pins of each link
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. Links 0 to 5 enter in bank 6 on the left
# edge and 6 to 11 in bank 3 on the right edge. Left to itself the placer
# pulled the receivers' gearing to the top corners, up to 75 rows from their
# pins (runs/r10-release). So each link's gearing and transmitter is kept in a
# box around its own pins, and each side's phase pad stage beside its pad.
# Boxes for the RGMII ports' logic beside their pins stalled the strict
# legaliser on most seeds (runs/r10-release, runs/r11-release). The static
# placer legalises the block RAMs first and then places the logic around
# them, so only each port FIFO's two block RAMs are kept in the RAM row
# nearest the port's pins, and the MAC logic follows them and the pins.

import re

LINK_ROWS  = 10    # rows either side of a link's pins
EDGE_WIDTH = 24    # columns from the edge for the gearing
PHASE_ROWS = 8     # rows either side of a phase pad for the bring-up

# ---- Pin positions ---------------------------------------------------------

# Tile rows of the link pins, for the sites in constraints/fhs.lpf
# (tests/flow/test_floorplan.py compares them with the device database)
WIDTH, HEIGHT = 125, 94
LINK_PIN_ROWS = [53, 56, 71, 74, 77, 80, 53, 56, 71, 74, 77, 80]

# Tile row of both phase pads (T3 and T24). Only the detector's pad stage is
# kept beside its pad: the flops that register the IDDRX2F word and their
# LUTs, the reference and toggle flops and the mux that drives the pad. With
# the whole bring-up held there, the mean-position detector, which doubled
# it, made the placed wire length of the slice 3 % longer and its routing
# slower on every seed (runs/r17-routing).
PHASE_PAD_ROW = 83

# The top block RAM row and, per FIFO, the first and last column of its
# stretch of that row, within two columns of the span of the FIFO's own pins:
# receive pins of port 0 in columns 54 to 65 and of port 1 in 71 to 80,
# transmit pins of port 0 in 18 to 20 and 49, and of port 1 in 83 to 96.
# tests/flow/test_floorplan.py compares the stretches with the pin columns
# of the device database. The row and its RAM sites (at least four in each
# stretch) were listed from nextpnr's device with a pre-place query.
PORT_RAM_ROW = 22
PORT_RAM_COLUMNS = {"eth_g[0].rx": (53, 65), "eth_g[1].rx": (70, 81),
                    "eth_g[0].tx": (28, 47), "eth_g[1].tx": (82, 94)}

# ---- Regions ---------------------------------------------------------------

for link, row in enumerate(LINK_PIN_ROWS):
    top    = max(1, row - LINK_ROWS)
    bottom = min(HEIGHT, row + LINK_ROWS)
    if link < 6:
        ctx.createRectangularRegion("link%d" % link, 1, top, EDGE_WIDTH, bottom)
    else:
        ctx.createRectangularRegion("link%d" % link, WIDTH - EDGE_WIDTH + 1, top, WIDTH, bottom)

top    = PHASE_PAD_ROW - PHASE_ROWS
bottom = min(HEIGHT, PHASE_PAD_ROW + PHASE_ROWS)
ctx.createRectangularRegion("left_edge", 1, top, EDGE_WIDTH, bottom)
ctx.createRectangularRegion("right_edge", WIDTH - EDGE_WIDTH + 1, top, WIDTH, bottom)

for fifo, (first, last) in PORT_RAM_COLUMNS.items():
    ctx.createRectangularRegion("ram_" + fifo, first, PORT_RAM_ROW, last, PORT_RAM_ROW)

# ---- Cells -----------------------------------------------------------------

LINK = re.compile(r"^core\.(?:link_rx_g\[(\d+)\]\.rx\.gear|out_g\[(\d+)\]\.tx)\.")
PAD_STAGE = re.compile(r"^clocks\.bringup_(left|right)\.(?:last_bit|word_change|word_single|word_position|"
                       r"word_frame|frame|reference|phase_toggle)_TRELLIS_FF_Q(?:_\d+)?$")
PAD = re.compile(r"^phase_pad_(left|right)\$")
PORT_RAM = re.compile(r"^core\.(eth_g\[\d\]\.(?:rx|tx))\.fifo\.")
IO_CELLS = ("DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "TRELLIS_IO",
            "IOLOGIC", "SIOLOGIC")

# ---- Phase pad stage -------------------------------------------------------

def logic_inputs(cell, levels):
    found = []
    for port in ("DI", "M", "A", "B", "C", "D"):
        net = cell.ports[port].net if port in cell.ports else None
        source = net.driver.cell if net is not None else None
        if source is not None and source.type == "TRELLIS_COMB" and source.name.startswith("clocks."):
            found.append(source.name)
            if levels > 1:
                found += logic_inputs(source, levels - 1)
    return found

pad_stage = {}
for name, cell in ctx.cells:
    pad = PAD.match(name) if cell.type == "TRELLIS_IO" else None
    flop = PAD_STAGE.match(name) if cell.type == "TRELLIS_FF" else None
    if pad and "I" in cell.ports and cell.ports["I"].net is not None:
        driver = cell.ports["I"].net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB":
            pad_stage[driver.name] = pad.group(1)
    elif flop:
        pad_stage[name] = flop.group(1)
        for source in logic_inputs(cell, 2):
            pad_stage[source] = flop.group(1)

# ---- Cells -----------------------------------------------------------------

counts = {}
for name, cell in ctx.cells:
    if cell.type in IO_CELLS:
        continue
    link = LINK.match(name)
    side = pad_stage.get(name)
    port_ram = PORT_RAM.match(name) if cell.type == "DP16KD" else None
    if port_ram:
        region = "ram_" + port_ram.group(1)
    elif link:
        region = "link%s" % (link.group(1) or link.group(2))
    elif side:
        region = "%s_edge" % side
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
