#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_table.py  Per-unit logic from a hierarchical Yosys stat report
# ----------------------------------------------------------------------------
"""Sum LUT4, CCU2C, flip-flops and block RAMs per unit of a `synth_ecp5
-noflatten` run and print a table. COMB is LUT4 + 2 CCU2C, which is what
nextpnr packs into TRELLIS_COMB cells. Units are the modules instantiated in
fhs_core and fhs_top, counted with every submodule below them.

Usage: area_table.py STAT [STAT_AFTER]. With two reports the table holds both
and the change. A report without its hierarchy section or a module whose
counts cannot be read is an error."""

import re
import sys

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")


def base_name(module):
    if module.startswith("$paramod"):
        return module.split("\\")[1]
    return module


def parse(path):
    text = open(path).read()
    local = {}
    children = {}
    for match in re.finditer(r"^=== (.+?) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        module, body = match.group(1), match.group(2)
        if module == "design hierarchy":
            continue
        counts = dict.fromkeys(CELLS, 0)
        kids = []
        declared, listed, group = None, 0, None
        for line in body.splitlines():
            heading = re.match(r"^\s+(\d+) (cells|submodules)\s*$", line)
            if heading:
                group = heading.group(2)
                if group == "cells":
                    declared = int(heading.group(1))
                continue
            found = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if not found:
                continue
            number, cell = int(found.group(1)), found.group(2)
            if group == "cells" and line.startswith(" ") and re.match(r"^\s+\d+   \S", line):
                listed += number
            if cell in CELLS:
                counts[cell] = number
            elif cell.startswith("$paramod") or not cell.startswith("$") and cell[0].isalpha() \
                    and cell not in ("wires", "cells", "ports", "submodules") and not cell.isupper() \
                    and not cell.startswith("TRELLIS") and cell not in ("wire", "public"):
                kids.append((number, cell))
        # Every cell of a module is listed by type, so a shortfall is a line this parser missed
        if declared is None or listed != declared:
            raise SystemExit(f"{path}: module {module}: {listed} cells read of {declared}")
        local[module] = counts
        children[module] = kids
    if not local:
        raise SystemExit(f"{path}: no module sections")
    for module, kids in children.items():
        children[module] = [(n, c) for n, c in kids if c in local]
    return local, children


def units(path):
    local, children = parse(path)
    memo = {}

    def total(module):
        if module not in memo:
            entry = dict(local[module])
            for number, child in children[module]:
                sub = total(child)
                for cell in CELLS:
                    entry[cell] += number * sub[cell]
            memo[module] = entry
        return memo[module]

    if "fhs_core" not in local or "fhs_top" not in local:
        raise SystemExit(f"{path}: fhs_top or fhs_core missing")
    totals = {}

    def add(name, number, entry):
        slot = totals.setdefault(name, dict.fromkeys(CELLS, 0))
        for cell in CELLS:
            slot[cell] += number * entry[cell]

    add("fhs_core glue", 1, local["fhs_core"])
    add("fhs_top glue", 1, local["fhs_top"])
    for number, child in children["fhs_core"]:
        add(base_name(child), number, total(child))
    for number, child in children["fhs_top"]:
        if child != "fhs_core":
            add(base_name(child), number, total(child))
    return totals


def comb(entry):
    return entry["LUT4"] + 2 * entry["CCU2C"]


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    before = units(sys.argv[1])
    after = units(sys.argv[2]) if len(sys.argv) == 3 else None
    names = sorted(set(before) | set(after or {}), key=lambda n: -comb((after or before).get(n, before.get(n))))
    if after is None:
        print(f"{'Unit':<16} {'COMB':>8} {'FF':>8} {'DP16KD':>7}")
        for name in names:
            entry = before[name]
            print(f"{name:<16} {comb(entry):>8} {entry['TRELLIS_FF']:>8} {entry['DP16KD']:>7}")
        total = {cell: sum(e[cell] for e in before.values()) for cell in CELLS}
        print(f"{'Total':<16} {comb(total):>8} {total['TRELLIS_FF']:>8} {total['DP16KD']:>7}")
        return
    empty = dict.fromkeys(CELLS, 0)
    print(f"{'Unit':<16} {'COMB before':>11} {'COMB after':>10} {'Change':>8} "
          f"{'FF before':>9} {'FF after':>8} {'RAM before':>10} {'RAM after':>9}")
    for name in names:
        old, new = before.get(name, empty), after.get(name, empty)
        print(f"{name:<16} {comb(old):>11} {comb(new):>10} {comb(new) - comb(old):>+8} "
              f"{old['TRELLIS_FF']:>9} {new['TRELLIS_FF']:>8} {old['DP16KD']:>10} {new['DP16KD']:>9}")
    total_old = {cell: sum(e[cell] for e in before.values()) for cell in CELLS}
    total_new = {cell: sum(e[cell] for e in after.values()) for cell in CELLS}
    print(f"{'Total':<16} {comb(total_old):>11} {comb(total_new):>10} {comb(total_new) - comb(total_old):>+8} "
          f"{total_old['TRELLIS_FF']:>9} {total_new['TRELLIS_FF']:>8} "
          f"{total_old['DP16KD']:>10} {total_new['DP16KD']:>9}")


if __name__ == "__main__":
    main()
