# ----------------------------------------------------------------------------
# test_trim_carry.py  Dead carry outputs on small netlists
# ----------------------------------------------------------------------------

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trim_carry.py"

OUTPUT = {"A0": "input", "CIN": "input", "S0": "output", "COUT": "output"}


def carry(cin, cout, sum_bit):
    return {"type": "CCU2C", "port_directions": OUTPUT,
            "connections": {"A0": [2], "CIN": [cin], "S0": [sum_bit], "COUT": [cout]}}


def netlist():
    # Chain low -> high, high's COUT is dead; side's COUT feeds a flip-flop
    return {"modules": {"fhs_top": {
        "ports": {"q": {"direction": "output", "bits": [7]}},
        "cells": {
            "low":  carry("0", 10, 20),
            "high": carry(10, 11, 21),
            "side": carry("0", 12, 22),
            "flop": {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
                     "connections": {"DI": [12], "Q": [7]}},
        }}}}


def run(tmp_path, design):
    source = tmp_path / "in.json"
    target = tmp_path / "out.json"
    source.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    return result, target


def test_dead_carry_is_unhooked(tmp_path):
    result, target = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr
    cells = json.loads(target.read_text())["modules"]["fhs_top"]["cells"]
    assert cells["high"]["connections"]["COUT"] == ["x"]
    assert cells["low"]["connections"]["COUT"] == [10]
    assert cells["side"]["connections"]["COUT"] == [12]
    assert "1 carry pins of 3" in result.stdout


def test_missing_top_fails(tmp_path):
    design = netlist()
    design["modules"] = {"other": design["modules"]["fhs_top"]}
    result, _ = run(tmp_path, design)
    assert result.returncode != 0


def test_carry_without_cout_fails(tmp_path):
    design = netlist()
    del design["modules"]["fhs_top"]["cells"]["high"]["connections"]["COUT"]
    result, _ = run(tmp_path, design)
    assert result.returncode != 0


def test_cell_without_directions_fails(tmp_path):
    design = netlist()
    del design["modules"]["fhs_top"]["cells"]["flop"]["port_directions"]
    result, _ = run(tmp_path, design)
    assert result.returncode != 0


def generator(init, d0="1"):
    cell = carry("0", 13, 23)
    cell["port_directions"] = dict(OUTPUT, B0="input", C0="input", D0="input")
    cell["connections"].update(A0=["0"], B0=["0"], C0=["0"], D0=[d0])
    cell["connections"]["S0"] = [30]
    cell["parameters"] = {"INIT0": init, "INJECT1_0": "NO"}
    return cell


def test_constant_carry_generator_loses_its_cin(tmp_path):
    design = netlist()
    cells = design["modules"]["fhs_top"]["cells"]
    cells["held"] = generator("0000000000000001")
    cells["live"] = generator("0000000100000001")
    cells["loose"] = generator("0000000000000001", d0="0")
    cells["loose"]["parameters"]["INIT0"] = "0000000000000001"
    result, target = run(tmp_path, design)
    assert result.returncode == 0, result.stderr
    cells = json.loads(target.read_text())["modules"]["fhs_top"]["cells"]
    assert cells["held"]["connections"]["CIN"] == ["x"]
    assert cells["live"]["connections"]["CIN"] == ["0"]
    assert cells["loose"]["connections"]["CIN"] == ["0"]


def test_generator_with_signal_inputs_loses_its_cin(tmp_path):
    # Even-width map: bit 0 on A0 and B0, LUT4 zero wherever D0 = 1, C0 = 0
    design = netlist()
    cells = design["modules"]["fhs_top"]["cells"]
    cells["even"] = generator("0000000000001011")
    cells["even"]["connections"].update(A0=[2], B0=[3])
    cells["reached"] = generator("0000010000001011")
    cells["reached"]["connections"].update(A0=[2], B0=[3])
    cells["signal_d"] = generator("0000000000001011")
    cells["signal_d"]["connections"].update(A0=[2], B0=[3], D0=[4])
    result, target = run(tmp_path, design)
    assert result.returncode == 0, result.stderr
    cells = json.loads(target.read_text())["modules"]["fhs_top"]["cells"]
    assert cells["even"]["connections"]["CIN"] == ["x"]
    assert cells["reached"]["connections"]["CIN"] == ["0"]
    assert cells["signal_d"]["connections"]["CIN"] == ["0"]


def test_malformed_init_fails(tmp_path):
    design = netlist()
    design["modules"]["fhs_top"]["cells"]["held"] = generator("12")
    result, _ = run(tmp_path, design)
    assert result.returncode != 0
