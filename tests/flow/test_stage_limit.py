# ----------------------------------------------------------------------------
# test_stage_limit.py  Release stage wrapper under its wall-time limit
# ----------------------------------------------------------------------------

import os
import pathlib
import signal
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
WRAPPER = ROOT / "flow" / "stage.sh"

# Stands in for nextpnr: it ignores TERM and leaves a child that would write
# a file after the test has looked.
FAKE_PNR = """\
#!/bin/sh
trap '' TERM
sh -c 'trap "" TERM; sleep "$1"; echo late > "$2"' child "$1" "$2" &
sleep "$1"
echo routed
"""


def run_stage(tmp_path, limit, sleep_seconds, grace=1):
    fake = tmp_path / "fake_nextpnr"
    fake.write_text(FAKE_PNR)
    fake.chmod(0o755)
    record = tmp_path / "record.txt"
    late = tmp_path / "late.txt"
    start = time.monotonic()
    result = subprocess.run([str(WRAPPER), str(record), "pnr-seed4", str(limit), str(tmp_path / "pnr.out"),
                             str(fake), str(sleep_seconds), str(late)],
                            env={**os.environ, "KILL_GRACE": str(grace)}, capture_output=True, text=True)
    return result, record.read_text(), time.monotonic() - start, late


# ============================================================================
# Limit
# ============================================================================

def test_seed_past_its_limit_is_stopped_and_fails(tmp_path):
    result, record, elapsed, late = run_stage(tmp_path, limit=1, sleep_seconds=3)
    assert result.returncode == 124
    assert record.startswith("pnr-seed4 ")
    assert "not finished (stopped after " in record and record.rstrip().endswith("FAIL")
    stopped_after = int(record.split("stopped after ")[1].split()[0])
    assert 1 <= stopped_after <= 3
    assert elapsed < 3.5
    time.sleep(3.5 - elapsed)
    assert not late.exists(), "a child of the stopped command outlived the limit"


def test_seed_within_its_limit_passes(tmp_path):
    result, record, _, late = run_stage(tmp_path, limit=10, sleep_seconds=1)
    assert result.returncode == 0
    assert record.split() == ["pnr-seed4", "1", "s", "pass"]
    assert (tmp_path / "pnr.out").read_text() == "routed\n"
    assert late.read_text() == "late\n"


def test_failing_command_fails_without_a_limit(tmp_path):
    record = tmp_path / "record.txt"
    result = subprocess.run([str(WRAPPER), str(record), "units", "0", str(tmp_path / "units.out"), "sh", "-c", "exit 3"])
    assert result.returncode == 3
    assert record.read_text().split() == ["units", "0", "s", "FAIL"]


def test_stopped_wrapper_stops_its_command(tmp_path):
    fake = tmp_path / "fake_nextpnr"
    fake.write_text(FAKE_PNR)
    fake.chmod(0o755)
    record = tmp_path / "record.txt"
    late = tmp_path / "late.txt"
    wrapper = subprocess.Popen([str(WRAPPER), str(record), "sim-full", "0", str(tmp_path / "sim.out"),
                                str(fake), "2", str(late)], env={**os.environ, "KILL_GRACE": "1"})
    time.sleep(0.3)
    wrapper.send_signal(signal.SIGTERM)
    assert wrapper.wait(timeout=5) == 130
    assert "sim-full" in record.read_text() and "interrupted after" in record.read_text()
    time.sleep(2)
    assert not late.exists(), "the command outlived its stopped wrapper"
