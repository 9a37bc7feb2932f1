#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tb_lock_depth.py  LUT levels into sclk_mid in a synthesized netlist
# ----------------------------------------------------------------------------
"""usage: tb_lock_depth.py NETLIST_JSON [LIMIT]

Exit 0 when the data input of each sclk_mid flop is at most LIMIT LUT levels
(default 4) from the nearest flop or I/O cell, 1 when it is deeper, 2 when
the netlist cannot be read or holds no sclk_mid flop.
"""

import functools
import json
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
LEVELS = {"LUT4", "CCU2C"}


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
        module = design["modules"]["fhs_top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"tb_lock_depth: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2

    # Net names and drivers
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    driver = {}
    for cell in module["cells"].values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell

    def label(bit):
        return min(names.get(bit, ["?"]), key=len)

    # Deepest path back to a flop or I/O cell, as (levels, next bit)
    sys.setrecursionlimit(100000)

    @functools.lru_cache(maxsize=None)
    def depth(bit):
        cell = driver.get(bit)
        if cell is None or cell["type"] not in COMBINATIONAL:
            return 0, None
        best = (-1, None)
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for source in cell["connections"][port]:
                if isinstance(source, int) and depth(source)[0] > best[0]:
                    best = (depth(source)[0], source)
        return best[0] + (cell["type"] in LEVELS), best[1]

    # Each sclk_mid flop
    found = 0
    status = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        output = cell["connections"]["Q"][0]
        side = [name for name in names.get(output, []) if name in ("sclk_mid_left", "sclk_mid_right")]
        if not side:
            continue
        found += 1
        bit = cell["connections"]["DI"][0]
        levels = depth(bit)[0]
        path = []
        while bit is not None:
            path.append(label(bit))
            bit = depth(bit)[1]
        verdict = "pass" if levels <= limit else "FAIL"
        print(f"{side[0]:16s} {levels} LUT levels, limit {limit}, {verdict}: " + " <- ".join(path))
        if levels > limit:
            status = 1

    if found != 2:
        print(f"tb_lock_depth: {found} sclk_mid flops found, 2 expected", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
