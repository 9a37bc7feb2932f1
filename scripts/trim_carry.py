#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trim_carry.py  Unhook carry pins the logic ignores
# ----------------------------------------------------------------------------
"""Disconnect carry pins that nextpnr-ecp5 would pay for but the logic ignores.

Yosys leaves the last COUT of a carry chain on a net of its own even when
nothing reads it, and nextpnr-ecp5 then packs a feed-out CCU2C behind it.
It also packs a feed-in CCU2C in front of every chain whose CIN is a
constant, which is wasted on the chains of flow/carry_map.v: their bottom
half holds its LUT4 output at 0 for any value of its inputs, so neither its
carry out nor the upper half depends on CIN (its own sum S0 drives nothing).
Each unhooked pin saves two TRELLIS_COMB, and the logic is unchanged.

usage: trim_carry.py IN_JSON OUT_JSON [--top NAME]
A netlist without the top module, a CCU2C without a one-bit COUT or CIN, or
a cell without port directions is an error, so the script never passes a
netlist it did not read in full.
"""

import argparse
import itertools
import json
import sys


def trim(netlist, top):
    modules = netlist.get("modules", {})
    if top not in modules:
        raise ValueError(f"module {top} not in netlist")
    module = modules[top]

    sinks = set()
    for port in module.get("ports", {}).values():
        if port.get("direction") in ("output", "inout"):
            sinks.update(bit for bit in port["bits"] if isinstance(bit, int))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                sinks.update(bit for bit in bits if isinstance(bit, int))

    cells = 0
    trimmed = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        cells += 1
        pins = cell["connections"]
        for port in ("COUT", "CIN"):
            if len(pins.get(port, [])) != 1:
                raise ValueError(f"CCU2C {name} has no one-bit {port}")

        if isinstance(pins["COUT"][0], int) and pins["COUT"][0] not in sinks:
            pins["COUT"] = ["x"]
            trimmed += 1

        if pins["CIN"][0] in ("0", "1") and ignores_carry_in(cell, sinks):
            pins["CIN"] = ["x"]
            trimmed += 1
    return cells, trimmed


def ignores_carry_in(cell, sinks):
    # Lower half whose LUT4 output is 0 for every value of its inputs, with
    # D0 and C0 constant and S0 unused. A0 and B0 may be signals: they feed
    # the LUT2 that then alone gives the half's carry out.
    pins = cell["connections"]
    params = cell.get("parameters", {})
    inputs = [pins.get(port, ["x"])[0] for port in ("D0", "C0", "B0", "A0")]
    if any(bit not in ("0", "1") for bit in inputs[:2]):
        return False
    if str(params.get("INJECT1_0", "YES")) != "NO":
        return False
    if any(isinstance(bit, int) and bit in sinks for bit in pins.get("S0", [])):
        return False
    init = str(params.get("INIT0", ""))
    if len(init) != 16 or any(bit not in "01" for bit in init):
        raise ValueError(f"CCU2C INIT0 {init!r} not a 16-bit binary string")
    choices = [(bit,) if bit in ("0", "1") else ("0", "1") for bit in inputs]
    return all(init[15 - int("".join(bits), 2)] == "0" for bits in itertools.product(*choices))


def main(argv):
    parser = argparse.ArgumentParser(description="Unhook carry pins the logic ignores")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", default="fhs_top")
    args = parser.parse_args(argv)

    try:
        with open(args.netlist_in) as handle:
            netlist = json.load(handle)
        cells, trimmed = trim(netlist, args.top)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"trim_carry.py: {args.netlist_in}: {error}", file=sys.stderr)
        return 1

    with open(args.netlist_out, "w") as handle:
        json.dump(netlist, handle)
    print(f"trim_carry.py: {trimmed} carry pins of {cells} CCU2C cells unhooked")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
