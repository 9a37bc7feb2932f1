# ----------------------------------------------------------------------------
# floorplan.py  Placement regions and the counter block rows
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

# ---- Counter block ---------------------------------------------------------

# The counter block's pending LFSRs and their copies are cleared by the ring
# position (LSR take[j] and ring_n[j]), which gives 24 control sets of about
# 200 flip-flops that every group of counters shares. Left to the strict
# legaliser they are spread one set per tile around each group, which cost
# 219k of wirelength against 121k to 127k with the rows (runs/r09-release).
# They are placed here in a block of rows, one row per set in position order,
# each row in group order, so a group's counters stand in one column next to
# the gather logic that reads all twelve positions. A flip-flop paired with
# the LUT that drives its DI goes with that LUT into the same slice.

COUNTER = re.compile(r"^core\.stats\.group\[(\d+)\]\.side\[(\d+)\]\.slot\[(\d+)\]\.counter\.")
BLOCK_X = (46, 86)
BLOCK_Y = 30


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return ""
    return cell.ports[port].net.name


# Logic tiles of the block's columns, and the rows that have all of them
logic_tiles = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        logic_tiles.add((location.x, location.y))
logic_columns = sorted({x for x, y in logic_tiles if BLOCK_X[0] <= x <= BLOCK_X[1] and y == BLOCK_Y})
logic_rows = [y for y in sorted({y for _, y in logic_tiles}) if y >= BLOCK_Y
              and all((x, y) in logic_tiles for x in logic_columns)]

# Sets by LSR net. Registers of other units whose output net carries a
# counter's strobe name have other resets and stay free.
sets = {}
for name, cell in ctx.cells:
    match = COUNTER.match(name)
    if not match or cell.type != "TRELLIS_FF" or not net_name(cell, "LSR").startswith("core.stats."):
        continue
    group, half, slot = (int(value) for value in match.groups())
    sets.setdefault(net_name(cell, "LSR"), []).append(((group, half), net_name(cell, "CE"), name, cell, slot))

sets = {(min(member[4] for member in members), lsr): members
        for lsr, members in sets.items() if len(members) >= 64}
if len(sets) != 24:
    raise RuntimeError("floorplan: %d counter sets found, 24 expected" % len(sets))

placed = 0
for row_index, key in enumerate(sorted(sets)):
    row = logic_rows[row_index]
    members = sorted(sets[key], key=lambda member: (member[0], member[1], member[2]))

    # Slices of two flip-flops with one clock enable
    slices = []
    for _, enable, name, cell, _ in members:
        if slices and len(slices[-1]) == 1 and slices[-1][0][0] == enable:
            slices[-1].append((enable, cell))
        else:
            slices.append([(enable, cell)])

    if (len(slices) + 3) // 4 > len(logic_columns):
        raise RuntimeError("floorplan: counter set %s needs more than one row" % (key,))
    for index, pair in enumerate(slices):
        x = logic_columns[index // 4]
        slice_name = "ABCD"[index % 4]
        for position, (_, cell) in enumerate(pair):
            cell.setAttr("BEL", "X%d/Y%d/SLICE%s.FF%d" % (x, row, slice_name, position))
            driver = cell.ports["DI"].net.driver.cell if net_name(cell, "DI") else None
            if driver is not None and driver.type == "TRELLIS_COMB":
                driver.setAttr("BEL", "X%d/Y%d/SLICE%s.K%d" % (x, row, slice_name, position))
            placed += 1

print("floorplan: %d counter flip-flops in %d rows, X%d to X%d, Y%d to Y%d"
      % (placed, len(sets), logic_columns[0], logic_columns[-1], BLOCK_Y, logic_rows[len(sets) - 1]))
