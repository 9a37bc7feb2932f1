# ----------------------------------------------------------------------------
# test_release_record.py  Release record with a stopped and a finished seed
# ----------------------------------------------------------------------------

import os
import pathlib
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RELEASE = ROOT / "flow" / "release.sh"

# Stands in for make. Place and route writes what nextpnr would, and a seed
# listed in SLOW_SEEDS sleeps instead; the routed checks are the real scripts.
FAKE_MAKE = r"""#!/bin/sh
for word; do case $word in BUILD=*) build=${word#BUILD=};; SEED=*) seed=${word#SEED=};; -*|*=*) ;; *) target=$word;; esac; done
dir=$build/pnr/seed$seed
case $target in
pnr)
    mkdir -p "$dir"
    printf 'Info: Device utilisation:\nInfo: \t        TRELLIS_COMB:   65517/  83640    78%%\nInfo: \t          TRELLIS_FF:   47534/  83640    56%%\nInfo: \t              DP16KD:     166/    208    79%%\n\n' > "$dir/nextpnr.log"
    case " $SLOW_SEEDS " in *" $seed "*) sleep "${SLOW_SECONDS:-20}";; esac
    printf 'Info: Routing complete.\nInfo: Router1 time 4021.50s\n' >> "$dir/nextpnr.log"
    printf "Info: Max frequency for clock   '\$glbnet\$core_clk': 75.41 MHz (PASS at 62.50 MHz)\n" >> "$dir/nextpnr.log"
    echo config > "$dir/fhs_top.config";;
timing)
    exec "$PYTHON" scripts/check_timing.py "$dir/nextpnr.log";;
crossings)
    echo "25068 crossing items on 24956 endpoint inputs, 38 rows, 0 failed" | tee "$dir/crossings.txt";;
bit)
    echo "USERCODE 0x77cb63e0"
    printf 'bits\302\200\000\000\167\313\143\340' > "$dir/fhs_top.bit";;
esac
"""


def environment(tmp_path, seeds, slow, limit="2"):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    (bin_dir / "make").write_text(FAKE_MAKE)
    (bin_dir / "make").chmod(0o755)
    build = tmp_path / "build"
    return build, {**os.environ, "PATH": f"{bin_dir}:{os.environ['PATH']}", "BUILD": str(build), "SEEDS": seeds,
                   "SEED": "2", "PYTHON": sys.executable, "PNR_LIMIT": limit, "RELEASE_SIM": "yes",
                   "KILL_GRACE": "1", "SLOW_SEEDS": slow}


def release(tmp_path, seeds, slow):
    build, env = environment(tmp_path, seeds, slow)
    result = subprocess.run([str(RELEASE)], env=env, capture_output=True, text=True, timeout=60)
    return result, (build / "release" / "record.txt").read_text().splitlines()


def test_stopped_seed_fails_the_run_and_the_finished_seed_is_recorded(tmp_path):
    result, record = release(tmp_path, "2 4", slow="4")
    assert result.returncode == 1
    assert "committed seed 2" in record[:record.index(next(line for line in record if line.startswith("synth")))]
    assert any(line.startswith("pnr-seed4 ") and "not finished (stopped after 2 s)" in line for line in record)
    assert "seed 4       not finished, no routed checks  FAIL" in record
    assert "  progress       routing not started" in record
    seed_two = record[record.index("seed 2") + 1:]
    assert seed_two[0] == "  router time         4022 s"
    assert seed_two[1].split() == ["core_clk", "75.41", "MHz", "target", "62.50", "MHz", "pass"]
    assert seed_two[2] == "  hold           no violation"
    assert seed_two[3].endswith("38 rows, 0 failed")
    assert "user code 0x77cb63e0  sha256 " in seed_two[4]
    assert any("TRELLIS_COMB 65517/83640 (78 %)" in line for line in record)
    assert record[-2:] == ["committed seed 2 met every clock, hold included", "release      FAIL"]


def test_every_seed_finished_passes(tmp_path):
    result, record = release(tmp_path, "2 3", slow="")
    assert result.returncode == 0, "\n".join(record)
    assert sum(line.startswith("timing-seed") and line.endswith("pass") for line in record) == 2
    assert record[-1] == "release      pass"


def test_committed_seed_stopped_fails(tmp_path):
    result, record = release(tmp_path, "2", slow="2")
    assert result.returncode == 1
    assert record[-2] == "committed seed 2 did not finish routing, so no clock was checked  FAIL"


def test_stopped_release_stops_its_seeds(tmp_path):
    build, env = environment(tmp_path, "2 4", slow="2 4", limit="100")
    env["RELEASE_SIM"] = "no"
    env["SLOW_SECONDS"] = "4"
    run = subprocess.Popen([str(RELEASE)], env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    time.sleep(1.5)
    run.send_signal(signal.SIGTERM)
    assert run.wait(timeout=10) == 130
    record = (build / "release" / "record.txt").read_text().splitlines()
    assert sum("interrupted after" in line for line in record) == 2
    assert record[-1].startswith("interrupted")
    time.sleep(4)
    for seed in (2, 4):
        assert "Routing complete" not in (build / "pnr" / f"seed{seed}" / "nextpnr.log").read_text()
