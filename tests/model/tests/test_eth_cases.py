# ----------------------------------------------------------------------------
# test_eth_cases.py  Generated Ethernet cases against their ideal logs
# ----------------------------------------------------------------------------

import io
import pathlib

import pytest

from fhs_model import compare
from fhs_model.ethcases import SCENARIOS
from fhs_model.gen import main as generate
from fhs_model.ideal import ideal_log
from fhs_model.stim import read_stimulus

CASES = pathlib.Path(__file__).resolve().parents[2] / "cases"
CI_CASES = ["ethbasic", "ethptp", "ethdrift", "ethrate", "ethram", "ethaddr", "domains", "ethshort", "ethcut"]


@pytest.mark.parametrize("name", CI_CASES)
def test_generator_writes_committed_case(tmp_path, name):
    assert name in SCENARIOS
    assert generate(["--out", str(tmp_path), "--seed", "1", name]) == 0
    assert (tmp_path / (name + ".stim")).read_text() == (CASES / (name + ".stim")).read_text()


@pytest.mark.parametrize("name", CI_CASES)
def test_case_passes_its_ideal_log(tmp_path, name):
    stim_path = CASES / (name + ".stim")
    log_path = tmp_path / (name + ".log")
    log_path.write_text(ideal_log(read_stimulus(str(stim_path))))
    stream = io.StringIO()
    status = compare.run(str(stim_path), str(log_path), stream)
    report = stream.getvalue()
    assert status == 0, report
    assert report.splitlines()[-1].endswith(" 0 failed")


def test_basic_case_content():
    stimulus = read_stimulus(str(CASES / "ethbasic.stim"))
    frames = stimulus.eth
    assert {frame.port for frame in frames} == {0, 1}
    assert any(frame.fcs_err for frame in frames)
    assert any(frame.rx_er is not None for frame in frames)
    assert any(frame.length < 64 for frame in frames)
    assert any(frame.length > 1522 for frame in frames)
    assert any(frame.length == 1522 and frame.tag is not None for frame in frames)
    assert any(frame.da == 0xFFFFFFFFFFFF for frame in frames)
    assert any(frame.preamble < 7 for frame in frames)
    assert stimulus.fragments
