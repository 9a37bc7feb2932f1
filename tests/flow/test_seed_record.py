# ----------------------------------------------------------------------------
# test_seed_record.py  Release record lines of a routed and a stopped seed
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "seed_record.py"

PACKED = """\
Info: Device utilisation:
Info: \t          TRELLIS_IO:     120/    365    32%
Info: \t              DP16KD:     166/    208    79%
Info: \t          TRELLIS_FF:   47534/  83640    56%
Info: \t        TRELLIS_COMB:   65517/  83640    78%

Info: Placed 131 cells based on constraints.
"""
ROUTING = """\
Info: Routing..
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      120        880 |  120   880 |    392004|       2.10       2.10|
Info:     270000 |    59810     208848 |  241   733 |    145648|       1.83     341.44|
"""
ROUTED = ROUTING + """\
Info: Routing complete.
Info: Router1 time 5884.12s
Info: Max frequency for clock   '$glbnet$core_clk': 75.41 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock '$glbnet$sclk_left': 152.72 MHz (PASS at 125.00 MHz)
"""
CROSSINGS = "rows\n\n25068 crossing items on 24956 endpoint inputs, 38 rows, 0 failed\n"
USERCODE = "0x77cb63e0"
BITSTREAM = b"\xff\x00header\xff" + b"\x5a" * 64 + b"\xc2\x80\x00\x00" + bytes.fromhex(USERCODE[2:]) + b"\x5e\x00\x00\x00"


def seed(tmp_path, log=PACKED + ROUTED, crossings=CROSSINGS, bitstream=BITSTREAM):
    (tmp_path / "nextpnr.log").write_text(log)
    (tmp_path / "crossings.txt").write_text(crossings)
    (tmp_path / "fhs_top.bit").write_bytes(bitstream)
    return tmp_path


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


# ============================================================================
# Routed seed
# ============================================================================

def test_routed_seed_gives_every_figure(tmp_path):
    result = run("routed", seed(tmp_path), USERCODE)
    assert result.returncode == 0, result.stdout
    assert "router time         5884 s" in result.stdout
    assert "core_clk" in result.stdout and "75.41 MHz  target   62.50 MHz  pass" in result.stdout
    assert "hold           no violation" in result.stdout
    assert "25068 crossing items on 24956 endpoint inputs, 38 rows, 0 failed" in result.stdout
    assert f"{len(BITSTREAM)} bytes  user code {USERCODE}  sha256 " in result.stdout


def test_hold_violation_is_recorded(tmp_path):
    log = PACKED + ROUTED + "Info: 1 Hold/min time violations (showing 10 worst paths):\n"
    assert "hold           1 violation lines" in run("routed", seed(tmp_path, log=log), USERCODE).stdout


def test_missing_router_time_cannot_record(tmp_path):
    result = run("routed", seed(tmp_path, log=PACKED + ROUTED.replace("Router1 time 5884.12s", "Router1 time")), USERCODE)
    assert result.returncode == 2 and "FAIL" in result.stdout


def test_unparsed_clock_line_cannot_record(tmp_path):
    log = PACKED + ROUTED + "Info: Max frequency for clock 'reg_clk': odd\n"
    assert run("routed", seed(tmp_path, log=log), USERCODE).returncode == 2


def test_missing_crossing_summary_cannot_record(tmp_path):
    assert run("routed", seed(tmp_path, crossings="rows\n"), USERCODE).returncode == 2


def test_bitstream_without_its_user_code_cannot_record(tmp_path):
    assert run("routed", seed(tmp_path), "0x77cb63e1").returncode == 2


def test_missing_bitstream_cannot_record(tmp_path):
    seed(tmp_path).joinpath("fhs_top.bit").unlink()
    assert run("routed", tmp_path, USERCODE).returncode == 2


# ============================================================================
# Stopped seed and packed counts
# ============================================================================

def test_stopped_seed_gives_router_progress(tmp_path):
    (tmp_path / "nextpnr.log").write_text(PACKED + ROUTING)
    result = run("stopped", tmp_path / "nextpnr.log")
    assert result.returncode == 0
    assert "router iteration 270000, 145648 arcs left after 341 s of routing" in result.stdout


def test_stopped_seed_before_routing(tmp_path):
    (tmp_path / "nextpnr.log").write_text(PACKED)
    assert "routing not started" in run("stopped", tmp_path / "nextpnr.log").stdout


def test_stopped_seed_without_log_cannot_record(tmp_path):
    assert run("stopped", tmp_path / "nextpnr.log").returncode == 2


def test_packed_counts(tmp_path):
    (tmp_path / "nextpnr.log").write_text(PACKED)
    result = run("packed", tmp_path / "nextpnr.log")
    assert result.returncode == 0
    assert "TRELLIS_COMB 65517/83640 (78 %), TRELLIS_FF 47534/83640 (56 %), DP16KD 166/208 (79 %)" in result.stdout


def test_unparsed_packed_line_cannot_record(tmp_path):
    (tmp_path / "nextpnr.log").write_text(PACKED.replace("65517/  83640", "65517 of 83640"))
    assert run("packed", tmp_path / "nextpnr.log").returncode == 2
