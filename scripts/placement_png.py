#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py  Placement picture from a routed nextpnr netlist
# ----------------------------------------------------------------------------
"""Draw every placed cell of a nextpnr JSON netlist as a tile coloured by unit.

usage: placement_png.py ROUTED_JSON OUT_PNG
"""

import json
import re
import struct
import sys
import zlib

SCALE = 5
WIDTH, HEIGHT = 127, 96

# ---- Unit colours ----------------------------------------------------------

UNITS = [
    (r"core\.link_rx_g\[\d+\]\.rx\.",           (220, 60, 60),    "link receiver"),
    (r"core\.link_rx_g\[\d+\]\.route\.",        (240, 160, 40),   "router"),
    (r"core\.xbar\.",                           (200, 200, 40),   "crossbar"),
    (r"core\.out_g\[\d+\]\.port\.",             (60, 120, 220),   "delay line and scheduler"),
    (r"core\.out_g\[\d+\]\.tx\.",               (60, 190, 200),   "link transmitter"),
    (r"core\.(regs|stats|spi|bridge)\.",        (170, 90, 200),   "registers and counters"),
    (r"core\.(timebase|slot_grid)\.",           (80, 190, 90),    "time base"),
    (r"core\.(eth_g\[\d+\]|forward)\.",         (240, 120, 200),  "Ethernet ports and forwarding"),
    (r"core\.link_rx_g\[\d+\]\.reassembly\.",   (150, 230, 150),  "control-frame reassembly"),
    (r"clocks\.",                               (255, 255, 255),  "clocking"),
]
OTHER = (120, 120, 120)
BACKGROUND = (24, 24, 24)


def colour(name):
    for pattern, rgb, _ in UNITS:
        if re.match(pattern, name):
            return rgb
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for rgb in pixels[y * width:(y + 1) * width] for c in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    netlist = json.load(open(argv[0]))
    top = next(iter(netlist["modules"].values()))
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour(name))
    if not tiles:
        print("placement_png: no placed cells in the netlist")
        return 2

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [BACKGROUND] * (width * height)
    for (x, y), colours in tiles.items():
        rgb = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    pixels[py * width + px] = rgb
    write_png(argv[1], pixels, width, height)
    print("placement_png: " + ", ".join(f"{label} rgb{rgb}" for _, rgb, label in UNITS))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
