# ----------------------------------------------------------------------------
# test_carry_map.py  Constant-carry adder maps, proven against the RTL
# ----------------------------------------------------------------------------

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MAP = ROOT / "flow" / "carry_map.v"
DESIGN = ROOT / "tests" / "cases" / "carry_adders.v"
TRIM = ROOT / "scripts" / "trim_carry.py"


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    return result.returncode, log.read_text() if log.exists() else result.stderr


def synthesize(tmp_path, carry_map):
    netlist = tmp_path / "gate.v"
    netlist_json = tmp_path / "gate.json"
    code, text = yosys(
        f"read_verilog {DESIGN}; "
        "synth_ecp5 -top carry_adders -nowidelut -cmp2softlogic -run begin:map_gates; "
        f"techmap -map {carry_map}; "
        "synth_ecp5 -top carry_adders -nowidelut -cmp2softlogic -run map_gates:; "
        f"write_verilog -noattr {netlist}; write_json {netlist_json}",
        tmp_path / "synth.log")
    assert code == 0, text
    return netlist, netlist_json


def prove(tmp_path, netlist, expect_fail=False):
    # The cell models are read from the installed Yosys library
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    models = f"{datdir}/lattice/common_sim.vh {datdir}/lattice/ccu2c_sim.vh"
    code, text = yosys(
        f"read_verilog {netlist}; read_verilog {models}; hierarchy -top carry_adders; proc; flatten -wb; "
        "rename carry_adders gate; "
        f"read_verilog {DESIGN}; rename carry_adders gold; proc; "
        "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; opt -fast; "
        "sat -verify -prove-asserts miter",
        tmp_path / "prove.log")
    if expect_fail:
        # A crash is not a caught fault: the proof must run and fail
        return code != 0 and "FAIL!" in text and "SUCCESS!" not in text
    return code == 0 and "SUCCESS!" in text


def test_map_is_equivalent_and_saves_feed_ins(tmp_path):
    netlist, netlist_json = synthesize(tmp_path, MAP)
    assert prove(tmp_path, netlist)

    trimmed = tmp_path / "trimmed.json"
    result = subprocess.run([sys.executable, str(TRIM), str(netlist_json), str(trimmed), "--top", "carry_adders"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    cells = json.loads(trimmed.read_text())["modules"]["carry_adders"]["cells"].values()
    free = [cell for cell in cells if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]]
    # Generators of the odd-width map have constant inputs, those of the
    # even-width map take bit 0 on A0 and B0
    odd = [cell for cell in free if cell["connections"]["A0"] in (["0"], ["1"])]
    even = [cell for cell in free if cell["connections"]["A0"] not in (["0"], ["1"])]
    assert len(odd) >= 5
    assert len(even) >= 4


def caught(tmp_path, good, bad):
    # The map with one planted fault must synthesize and fail the proof
    broken = tmp_path / "broken_map.v"
    text = MAP.read_text()
    assert good in text
    broken.write_text(text.replace(good, bad))
    netlist, _ = synthesize(tmp_path, broken)
    return prove(tmp_path, netlist, expect_fail=True)


def test_wrong_generator_is_caught(tmp_path):
    assert caught(tmp_path, "16'h0001 : 16'h0000", "16'h0000 : 16'h0001")


def test_wrong_even_generator_is_caught(tmp_path):
    assert caught(tmp_path, "(CARRY_IN ? 4'b1011 : 4'b0010)", "(CARRY_IN ? 4'b0010 : 4'b1011)")


def test_even_sum_bit_zero_is_caught(tmp_path):
    assert caught(tmp_path, "A_buf[0] ^ BB[0] ^ CARRY_IN}", "A_buf[0] ^ BB[0]}")
