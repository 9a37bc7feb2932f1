# ----------------------------------------------------------------------------
# test_check_syncs.py  Synchronizer inputs of a small packed design
# ----------------------------------------------------------------------------

import io
import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_syncs.py"
CASE = ROOT / "tests" / "cases" / "syncs"
sys.path.insert(0, str(ROOT / "scripts"))

import check_crossings as crossings  # noqa: E402
import check_syncs as syncs  # noqa: E402

Row = syncs.Row

# ---- Table of the small design -----------------------------------------------

ROWS = [
    Row(22, "direct", r"core_clk$", r"rgmii0_rxc$", r"^arm_sync", {"data"}, None, "arm, first of two flops"),
    Row(22, "held", r"core_clk$", r"rgmii0_rxc$", r"^held_rx", {"data"}, r"^value_", "value, held while the arm crosses"),
    Row(12, "direct", r"pin spi_mosi$", r"core_clk$", r"^mosi_sync", {"data"}, None, "pin, first of two flops"),
]

CROSSING_ROWS = [
    crossings.Row(22, r"core_clk$", r"rgmii0_rxc$", r"^(arm_sync|held_rx)", {"data"}, "1T", None, None, "arm and value"),
    crossings.Row(12, r"pin spi_mosi$", r"core_clk$", r"^mosi_sync", {"data"}, "1T", None, None, "pin"),
]


def build(folder, lut_arm, widelut=False):
    """tiny.v synthesized as the slice is and packed, as build/synth/packed.json is."""
    synth = folder / f"synth{lut_arm}{widelut:d}.json"
    packed = folder / f"packed{lut_arm}{widelut:d}.json"
    options = "" if widelut else " -nowidelut"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASE / 'tiny.v'}; chparam -set LUT_ARM {lut_arm} tiny; "
                    f"synth_ecp5 -top tiny{options} -json {synth}"], check=True, capture_output=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(synth),
                    "--lpf", str(CASE / "tiny.lpf"), "--pack-only", "--write", str(packed), "-q",
                    "--log", str(folder / f"pack{lut_arm}{widelut:d}.log")], check=True, capture_output=True)
    return {"synth": synth, "packed": packed}


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return build(tmp_path_factory.mktemp("good"), 0)


@pytest.fixture(scope="module")
def fault(tmp_path_factory):
    return build(tmp_path_factory.mktemp("fault"), 1)


def run(path, rows=ROWS, crossing_rows=CROSSING_ROWS):
    out = io.StringIO()
    try:
        code = syncs.check(syncs.Packed(str(path)), rows, out, show_all=True, crossing_rows=crossing_rows)
    except crossings.CannotRun as error:
        out.write(f"cannot run: {error}\n")
        code = 2
    return code, out.getvalue()


def edited(tmp_path, path, edit):
    netlist = json.loads(path.read_text())
    edit(next(iter(netlist["modules"].values())))
    target = tmp_path / "edited.json"
    target.write_text(json.dumps(netlist))
    return target


def cell_named(module, pattern, kind):
    return next(cell for name, cell in sorted(module["cells"].items()) if re.search(pattern, name) and cell["type"] == kind)


# ---- Good design -------------------------------------------------------------

def test_good_design_passes(good):
    code, text = run(good["packed"])
    assert code == 0, text
    assert "6 crossing items on 6 endpoint inputs, 3 rows, 0 failed" in text
    assert re.search(r"item  core_clk .* arm_sync\S*\.M direct", text)
    assert re.search(r"22  held\s+4\s+4  pass", text)


def test_script_passes_on_the_good_design(good, tmp_path, monkeypatch):
    monkeypatch.setattr(syncs, "ROWS", ROWS)
    monkeypatch.setattr(crossings, "ROWS", CROSSING_ROWS)
    assert syncs.main([str(good["packed"])]) == 0


# ---- Faults that must fail ------------------------------------------------------

def test_synchronizer_behind_a_lut_fails(fault):
    code, text = run(fault["packed"])
    assert code == 1
    assert re.search(r"FAIL row 22 through logic: arm_sync\S*\.DI on rgmii0_rxc from core_clk, first logic cell arm_LUT4_Z", text)
    assert re.search(r"2 launching cells: count_TRELLIS_FF_Q\S*, count_TRELLIS_FF_Q", text)
    assert re.search(r"22  direct\s+1\s+1  FAIL", text)


def test_broad_held_row_does_not_excuse_a_synchronizer(fault):
    rows = [ROWS[0], ROWS[1]._replace(endpoint=r"^(held_rx|arm_sync)", source=r"^(value|count)_"), ROWS[2]]
    code, text = run(fault["packed"], rows)
    assert code == 1 and "FAIL row 22 through logic: arm_sync" in text


def test_unlisted_endpoint_fails(good):
    code, text = run(good["packed"], ROWS[:2])
    assert code == 1 and re.search(r"FAIL unlisted crossing: pin spi_mosi to core_clk, mosi_sync\S*\.M \(data\), direct", text)


def test_row_that_matches_nothing_fails(good):
    rows = ROWS + [Row(12, "direct", r"pin spi_mosi$", r"core_clk$", r"^sck_sync", {"data"}, None, "clock pin")]
    code, text = run(good["packed"], rows)
    assert code == 1 and "FAIL    not found: clock pin" in text


def test_held_value_from_an_unnamed_register_fails(good):
    rows = [ROWS[0], ROWS[1]._replace(source=r"^count_"), ROWS[2]]
    code, text = run(good["packed"], rows)
    assert code == 1 and re.search(r"FAIL row 22 launched by a register it does not name: held_rx\S*\.DI from core_clk by value_", text)


def test_endpoint_of_another_crossing_row_fails(good):
    crossing_rows = [CROSSING_ROWS[0], CROSSING_ROWS[1]._replace(number=13)]
    code, text = run(good["packed"], crossing_rows=crossing_rows)
    assert code == 1 and re.search(r"FAIL mosi_sync\S*\.M from pin spi_mosi is taken by row 12 here but by 13 of the crossing table", text)


# ---- Inputs that cannot be checked -----------------------------------------------

def test_missing_file_cannot_run(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.json")], capture_output=True, text=True)
    assert result.returncode == 2 and "cannot run" in result.stdout


def test_usage_cannot_run():
    result = subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True)
    assert result.returncode == 2 and "usage" in result.stdout


def test_synthesized_netlist_cannot_run(good):
    code, text = run(good["synth"])
    assert code == 2 and "cannot run" in text


def test_unmodelled_cell_cannot_run(tmp_path):
    code, text = run(build(tmp_path, 0, widelut=True)["packed"])
    assert code == 2 and "no model for" in text


def test_unknown_clock_cannot_run(good, tmp_path):
    text = good["packed"].read_text().replace("rgmii0_rxc", "other_clk")
    (tmp_path / "renamed.json").write_text(text)
    code, text = run(tmp_path / "renamed.json")
    assert code == 2 and "unknown clock other_clk" in text


def test_other_device_cannot_run(good, tmp_path):
    def edit(module):
        module["settings"]["arch.type"] = "lfe5u_45f"
    code, text = run(edited(tmp_path, good["packed"], edit))
    assert code == 2 and "LFE5U-85F" in text


def test_clock_used_as_data_cannot_run(good, tmp_path):
    def edit(module):
        flop = cell_named(module, r"^arm_sync", "TRELLIS_FF")
        lut = cell_named(module, r"LUT4", "TRELLIS_COMB")
        lut["connections"]["A"] = flop["connections"]["CLK"]
        lut["port_directions"]["A"] = "input"
    code, text = run(edited(tmp_path, good["packed"], edit))
    assert code == 2 and "a clock used as data has no model" in text


def test_combinational_loop_cannot_run(good, tmp_path):
    def edit(module):
        lut = cell_named(module, r"LUT4", "TRELLIS_COMB")
        lut["connections"]["A"] = lut["connections"]["F"]
        lut["port_directions"]["A"] = "input"
    code, text = run(edited(tmp_path, good["packed"], edit))
    assert code == 2 and "combinational loop" in text


def test_unparsed_port_cannot_run(good, tmp_path):
    def edit(module):
        flop = cell_named(module, r"^held_rx", "TRELLIS_FF")
        flop["connections"]["DI1"] = flop["connections"]["DI"]
        flop["port_directions"]["DI1"] = "input"
    code, text = run(edited(tmp_path, good["packed"], edit))
    assert code == 2 and "no model for DI1" in text


# ---- The table itself --------------------------------------------------------------

def test_every_row_is_a_row_of_the_crossing_table():
    numbers = {row.number for row in crossings.ROWS}
    assert {row.number for row in syncs.ROWS} == numbers
    syncs.check_table(syncs.ROWS)
    for row in syncs.ROWS:
        assert row.pins and row.what


def test_malformed_row_cannot_run(good):
    code, text = run(good["packed"], [ROWS[0]._replace(kind="held")] + ROWS[1:])
    assert code == 2 and "has kind held and source None" in text


# ---- Flow ---------------------------------------------------------------------------

def test_pack_writes_what_the_check_reads(tmp_path):
    result = subprocess.run(["make", "-n", "syncs", f"BUILD={tmp_path}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.replace("\\\n", " ").splitlines()
    nextpnr = next(line for line in lines if "--pack-only" in line)
    assert f"--write {tmp_path}/synth/packed.json" in nextpnr
    check = next(line for line in lines if "check_syncs.py" in line)
    assert f"{tmp_path}/synth/packed.json" in check


def test_ci_runs_the_check():
    lines = (ROOT / "Makefile").read_text().splitlines()
    target = next(line for line in lines if line.startswith("test:"))
    assert "$(TEST_STAGES)" in target
    stages = next(line for line in lines if line.startswith("TEST_STAGES :="))
    assert " pack syncs" in stages
