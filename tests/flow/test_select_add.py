# ----------------------------------------------------------------------------
# test_select_add.py  Carry-cell form of select_add, proven against a model
# ----------------------------------------------------------------------------

import json
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl" / "link_rx.v"

CASES = [(32, 0), (32, 1), (5, 0), (5, 1), (4, 0), (4, 1)]

FAULTS = {
    "carry_dropped":    ("localparam [15:0] GEN_INIT = 16'h000A;", "localparam [15:0] GEN_INIT = 16'h0008;"),
    "open_carry_used":  ("localparam [15:0] GEN_INIT = 16'h000A;", "localparam [15:0] GEN_INIT = 16'h0F0A;"),
    "inversion_lost":   ("localparam [15:0] ADD_INIT = half_init(INVERT_HIGH);",
                         "localparam [15:0] ADD_INIT = half_init(0);"),
}


def yosys(script, log):
    assert shutil.which("yosys"), "yosys not on PATH"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    return result.returncode, log.read_text() if log.exists() else result.stderr


def cell_models():
    assert shutil.which("yosys-config"), "yosys-config not on PATH"
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    datdir = pathlib.Path(result.stdout.strip())
    models = [datdir / "lattice" / "common_sim.vh", datdir / "lattice" / "ccu2c_sim.vh"]
    for model in models:
        assert model.is_file(), f"cell model {model} missing"
    return " ".join(str(model) for model in models)


# ---- Wrapper and reference model -------------------------------------------

def ports(width):
    return (f"  input              select;\n"
            f"  input  [{width - 1}:0] high, low, addend;\n"
            f"  input              carry;\n"
            f"  output [{width - 1}:0] sum;\n")


def write_wrapper(tmp_path, width, invert):
    path = tmp_path / "wrapper.v"
    path.write_text(
        "module wrapper (select, high, low, addend, carry, sum);\n" + ports(width) +
        f"  select_add #(.WIDTH({width}), .INVERT_HIGH({invert})) adder (\n"
        "    .select(select), .high(high), .low(low), .addend(addend), .carry(carry), .sum(sum)\n"
        "  );\n"
        "endmodule\n")
    return path


def write_gold(tmp_path, width, invert):
    path = tmp_path / "gold.v"
    operand = "~high" if invert else "high"
    path.write_text(
        "module gold (select, high, low, addend, carry, sum);\n" + ports(width) +
        f"  wire [{width}:0] total = {{1'b0, select ? {operand} : low}} + {{1'b0, addend}} + carry;\n"
        f"  assign sum = total[{width - 1}:0];\n"
        "endmodule\n")
    return path


# ---- Synthesis and proof ----------------------------------------------------

def synthesize(tmp_path, source, width, invert):
    wrapper = write_wrapper(tmp_path, width, invert)
    netlist = tmp_path / "gate.v"
    netlist_json = tmp_path / "gate.json"
    code, text = yosys(
        f"read_verilog -I {ROOT / 'rtl'} {source} {wrapper}; "
        "synth_ecp5 -nowidelut -cmp2softlogic -top wrapper; "
        f"write_verilog -noattr {netlist}; write_json {netlist_json}",
        tmp_path / "synth.log")
    assert code == 0, text

    # Cell form only, one CCU2C per bit pair plus the carry-in half
    cells = json.loads(netlist_json.read_text())["modules"]["wrapper"]["cells"]
    kinds = [cell["type"] for cell in cells.values() if cell["type"] != "$scopeinfo"]
    assert set(kinds) == {"CCU2C"}, kinds
    assert len(kinds) == width // 2 + 1
    return netlist


def prove(tmp_path, netlist, width, invert):
    gold = write_gold(tmp_path, width, invert)

    # The first CCU2C may leave CIN open, which nextpnr ties low. setundef
    # ties it low here too, and the undef-aware SAT run turns any x left at
    # an output into a mismatch, so an open pin can never pass for free.
    code, text = yosys(
        f"read_verilog {netlist}; read_verilog {cell_models()}; hierarchy -top wrapper; proc; flatten -wb; "
        "rename wrapper gate; setundef -undriven -zero gate; "
        f"read_verilog {gold}; proc; "
        "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; opt -fast; "
        "sat -verify -prove-asserts -enable_undef -set-def-inputs miter",
        tmp_path / "prove.log")
    return code, text


# ---- Tests ------------------------------------------------------------------

@pytest.mark.parametrize("width,invert", CASES)
def test_cell_form_matches_model(tmp_path, width, invert):
    netlist = synthesize(tmp_path, SOURCE, width, invert)
    code, text = prove(tmp_path, netlist, width, invert)
    assert code == 0 and "SUCCESS!" in text, text


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(tmp_path, fault):
    good, bad = FAULTS[fault]
    text = SOURCE.read_text()
    assert text.count(good) == 1, f"fault site for {fault} not found"
    broken = tmp_path / "link_rx.v"
    broken.write_text(text.replace(good, bad))

    # A crash is not a catch, so the counterexample must be in the log
    netlist = synthesize(tmp_path, broken, 32, 1)
    code, log = prove(tmp_path, netlist, 32, 1)
    assert code != 0
    assert "FAIL!" in log and "SUCCESS!" not in log, log
