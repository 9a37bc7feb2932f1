#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py  Fill and wire demand of a placed netlist
# ----------------------------------------------------------------------------
"""usage: congestion.py PLACED_JSON [FLOORPLAN] [--hot N]

Reads the JSON that nextpnr-ecp5 writes with --no-route --write, and the
regions of FLOORPLAN (default flow/floorplan.py, run against a stand-in of
nextpnr's context). Each net that is not on a global clock spreads its
half-perimeter wire length evenly over the tiles of its pin bounding box
(RUDY), so a tile's demand is in tile lengths of wire per tile. For every
region and for the overlap of each bring-up strip with the link boxes it
prints the logic cells placed there, their fill of the tiles' eight LUT and
eight flip-flop sites, and the mean and peak demand, then the N hottest
tiles (default 12) with the cells that own them.

Exit 0 on success, 2 when the netlist or floorplan cannot be read, a cell
has no placement, or a placement cannot be parsed."""

import json
import re
import sys

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
GROUPS = (("bring-up", re.compile(r"^clocks\.bringup_")),
          ("link", re.compile(r"^core\.(?:link_rx_g\[\d+\]\.rx\.gear|out_g\[\d+\]\.tx)\.")),
          ("other", re.compile(r"")))


class Region:
    def __init__(self, name, x0, y0, x1, y1):
        self.name, self.x0, self.y0, self.x1, self.y1 = name, x0, y0, x1, y1

    def tiles(self):
        return [(x, y) for x in range(self.x0, self.x1 + 1) for y in range(self.y0, self.y1 + 1)]


class StandIn:
    """Enough of nextpnr's ctx for the floorplan script to name its regions"""

    def __init__(self):
        self.regions = {}
        self.cells = []

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = Region(name, x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        pass


def fail(message):
    print("congestion: " + message, file=sys.stderr)
    sys.exit(2)


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    hot = 12
    if "--hot" in sys.argv:
        index = sys.argv.index("--hot")
        hot = int(sys.argv[index + 1])
        args.remove(sys.argv[index + 1])
    if len(args) not in (1, 2):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    floorplan = args[1] if len(args) == 2 else "flow/floorplan.py"

    # ---- Regions ------------------------------------------------------------

    stand_in = StandIn()
    try:
        exec(compile(open(floorplan).read(), floorplan, "exec"), {"ctx": stand_in, "print": lambda *a: None})
    except (OSError, SyntaxError) as error:
        fail(f"cannot run {floorplan}: {error}")
    regions = list(stand_in.regions.values())
    if not regions:
        fail(f"{floorplan} made no region")

    # ---- Netlist ------------------------------------------------------------

    try:
        with open(args[0]) as handle:
            design = json.load(handle)
        modules = list(design["modules"].values())
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args[0]}: {error}")
    if len(modules) != 1:
        fail(f"{args[0]} holds {len(modules)} modules, one expected")
    module = modules[0]

    where = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            fail(f"cell {name} has no placement")
        match = BEL.match(bel)
        if not match:
            fail(f"cannot parse the placement {bel} of {name}")
        where[name] = (int(match.group(1)), int(match.group(2)))
    if not where:
        fail(f"{args[0]} holds no cells")
    width = max(x for x, _ in where.values()) + 2
    height = max(y for _, y in where.values()) + 2

    # Cells per tile and group
    fill = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in LOGIC:
            continue
        group = next(label for label, pattern in GROUPS if pattern.match(name))
        key = (where[name], cell["type"], group)
        fill[key] = fill.get(key, 0) + 1

    # Pins of each net, global clocks left out
    global_bits = set()
    for net in module["netnames"].values():
        if net.get("attributes", {}).get("ECP5_IS_GLOBAL", "0").strip("0") != "":
            global_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    pins = {}
    for name, cell in module["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int) and bit not in global_bits:
                    pins.setdefault(bit, []).append(where[name])

    # ---- Demand -------------------------------------------------------------

    # Each net adds a constant over its box, summed with a 2D difference array
    delta = [[0.0] * (width + 1) for _ in range(height + 1)]
    nets = 0
    total_length = 0
    for locations in pins.values():
        if len(locations) < 2:
            continue
        xs = [x for x, _ in locations]
        ys = [y for _, y in locations]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        box_width, box_height = x1 - x0 + 1, y1 - y0 + 1
        value = (box_width + box_height) / (box_width * box_height)
        total_length += box_width + box_height - 2
        delta[y0][x0] += value
        delta[y0][x1 + 1] -= value
        delta[y1 + 1][x0] -= value
        delta[y1 + 1][x1 + 1] += value
        nets += 1
    demand = [[0.0] * width for _ in range(height)]
    for y in range(height):
        running = 0.0
        for x in range(width):
            running += delta[y][x]
            demand[y][x] = running + (demand[y - 1][x] if y else 0.0)

    # ---- Regions and overlaps -----------------------------------------------

    areas = list(regions)
    for strip in (r for r in regions if r.name.endswith("_edge")):
        boxes = [r for r in regions if r.name.startswith("link")
                 and r.x0 <= strip.x1 and strip.x0 <= r.x1 and r.y0 <= strip.y1 and strip.y0 <= r.y1]
        if boxes:
            areas.append(Region(strip.name + " in links", strip.x0, max(strip.y0, min(b.y0 for b in boxes)),
                                strip.x1, min(strip.y1, max(b.y1 for b in boxes))))

    print(f"{args[0]}: {len(where)} cells, {nets} nets, grid {width - 1} x {height - 1}, "
          f"half-perimeter {total_length} tile lengths")
    print(f"{'region':24s} {'tiles':>5s} {'COMB':>6s} {'FF':>6s} {'bring-up':>8s} {'link':>6s} "
          f"{'COMB fill':>9s} {'FF fill':>7s} {'mean':>6s} {'peak':>6s}")
    for area in areas:
        tiles = area.tiles()
        inside = set(tiles)
        counts = {}
        for (location, kind, group), count in fill.items():
            if location in inside:
                counts[kind] = counts.get(kind, 0) + count
                counts[group] = counts.get(group, 0) + count
        values = [demand[y][x] for x, y in tiles]
        print(f"{area.name:24s} {len(tiles):5d} {counts.get('TRELLIS_COMB', 0):6d} {counts.get('TRELLIS_FF', 0):6d} "
              f"{counts.get('bring-up', 0):8d} {counts.get('link', 0):6d} "
              f"{100.0 * counts.get('TRELLIS_COMB', 0) / (8 * len(tiles)):8.1f}% "
              f"{100.0 * counts.get('TRELLIS_FF', 0) / (8 * len(tiles)):6.1f}% "
              f"{sum(values) / len(values):6.2f} {max(values):6.2f}")

    values = [demand[y][x] for y in range(height) for x in range(width)]
    print(f"{'whole die':24s} {len(values):5d} {'':6s} {'':6s} {'':8s} {'':6s} {'':9s} {'':7s} "
          f"{sum(values) / len(values):6.2f} {max(values):6.2f}")
    for level in (150, 175):
        over = [value - level for value in values if value > level]
        print(f"tiles above {level}: {len(over)}, demand above it {sum(over):.0f}")

    # ---- Hottest tiles ------------------------------------------------------

    ranked = sorted(((demand[y][x], x, y) for y in range(height) for x in range(width)), reverse=True)
    print(f"hottest {hot} tiles: demand, tile, logic cells by group")
    for value, x, y in ranked[:hot]:
        owners = {}
        for (location, kind, group), count in fill.items():
            if location == (x, y):
                owners[group] = owners.get(group, 0) + count
        text = ", ".join(f"{group} {count}" for group, count in sorted(owners.items()))
        print(f"  {value:6.2f}  X{x}/Y{y}  {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
