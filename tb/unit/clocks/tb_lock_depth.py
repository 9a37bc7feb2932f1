#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tb_lock_depth.py  LUT levels into the detector's sclk flops
# ----------------------------------------------------------------------------
"""usage: tb_lock_depth.py NETLIST_JSON [LIMIT [RUN_LIMIT]]

Exit 0 when the data input of each sclk_mid flop is at most LIMIT LUT levels
(default 4) from the nearest flop or I/O cell, and every data, enable and
reset input of each side's run update flops (the run, its flags and edge
bit, late, use_reference, the settle count and error) at most RUN_LIMIT
(default 6). A carry chain counts as one level. Exit 1 when one is deeper,
2 when the netlist cannot be read or lacks one of those flops.
"""

import functools
import json
import re
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
LEVELS = {"LUT4", "CCU2C"}
RUN_FLOPS = ("run", "hits", "edge_bit", "late", "use_reference", "settle", "error")
RUN_FLAGS = ("run_empty", "run_full", "run_done", "edge_moved", "settled")
RUN_NAME = re.compile(r"^clocks\.bringup_(left|right)\.(\w+?)(?:\[\d+\])?$")


def main():
    if len(sys.argv) not in (2, 3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    limit = int(sys.argv[2]) if len(sys.argv) >= 3 else 4
    run_limit = int(sys.argv[3]) if len(sys.argv) == 4 else 6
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
        best = (-1, None, None)
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for source in cell["connections"][port]:
                if isinstance(source, int) and depth(source)[0] > best[0]:
                    best = (depth(source)[0], source, port)
        # A carry chain counts once, where its deepest input enters it
        step = cell["type"] in LEVELS and not (cell["type"] == "CCU2C" and best[2] == "CIN")
        return best[0] + step, best[1]

    def trace(bit):
        path = []
        while bit is not None:
            path.append(label(bit))
            bit = depth(bit)[1]
        return " <- ".join(path)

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
        verdict = "pass" if levels <= limit else "FAIL"
        print(f"{side[0]:16s} {levels} LUT levels, limit {limit}, {verdict}: " + trace(bit))
        if levels > limit:
            status = 1

    if found != 2:
        print(f"tb_lock_depth: {found} sclk_mid flops found, 2 expected", file=sys.stderr)
        return 2

    # Deepest input of each side's run update flops
    worst = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = None
        for name in names.get(cell["connections"]["Q"][0], []):
            match = RUN_NAME.match(name)
            if match and match.group(2) in RUN_FLOPS + RUN_FLAGS:
                register = match.groups()
        if register is None:
            continue
        for port in ("DI", "CE", "LSR"):
            bits = cell["connections"].get(port, [])
            if not bits or not isinstance(bits[0], int):
                continue
            levels = depth(bits[0])[0]
            side = register[0]
            if side not in worst or levels > worst[side][0]:
                worst[side] = (levels, f"{register[1]}.{port}", bits[0])
        worst.setdefault(register[0] + " flops", set()).add(register[1])
    for side in ("left", "right"):
        missing = set(RUN_FLOPS) - worst.get(side + " flops", set())
        if side not in worst or missing:
            print(f"tb_lock_depth: run flops of the {side} side not found: {' '.join(sorted(missing))}",
                  file=sys.stderr)
            return 2
        levels, pin, bit = worst[side]
        verdict = "pass" if levels <= run_limit else "FAIL"
        print(f"run update {side:5s} {levels} LUT levels, limit {run_limit}, {verdict}: {pin} <- " + trace(bit))
        if levels > run_limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
