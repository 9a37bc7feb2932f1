# ----------------------------------------------------------------------------
# test_domains.py  Domain resets alone and the first access after each
# ----------------------------------------------------------------------------

import io
import pathlib
import re
import subprocess
import sys

import pytest

from fhs_model import compare
from fhs_model import constants as c
from fhs_model.gen import main as generate
from fhs_model.ideal import ideal_log
from fhs_model.log import LogError, parse_log
from fhs_model.model import Model
from fhs_model.stim import StimulusError, format_stimulus, parse_stimulus, read_stimulus

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASE = ROOT / "tests" / "cases" / "domains.stim"
MAC_RESET_WRITE = re.compile(r"^(host \d+ write 0x0002) 0x00000040$", re.M)


def compare_text(tmp_path, stimulus_text, log_text):
    stim_path = tmp_path / "case.stim"
    log_path = tmp_path / "case.log"
    stim_path.write_text(stimulus_text)
    log_path.write_text(log_text)
    stream = io.StringIO()
    status = compare.run(str(stim_path), str(log_path), stream)
    return status, stream.getvalue()


@pytest.fixture(scope="module")
def ideal():
    return ideal_log(read_stimulus(str(CASE)))


# ---- Formats ----------------------------------------------------------------

def test_new_lines_read_and_write_back():
    text = ("end 100000\nlink 0 phase_ps 0 delay_ns 0\nphy 0 phase_ps 100\n"
            "host 1000 write 0x0006 0x00000001 after_reset\n"
            "host 2000 read 0x0006 expect 0x00000001 mask 0x0000ffff after_reset\n"
            "host 3000 read 0x0000 after_reset\n"
            "event 4000 pll_loss 3000\n"
            "eth 0 5000 len 64 seed 3 after_reset\n")
    stimulus = parse_stimulus(text)
    assert [op.after_reset for op in stimulus.host] == [True, True, True]
    assert stimulus.host[1].mask == 0xFFFF
    assert (stimulus.events[0].kind, stimulus.events[0].duration_ns) == ("pll_loss", 3000)
    assert stimulus.eth[0].after_reset
    again = parse_stimulus(format_stimulus(stimulus))
    assert [op.after_reset for op in again.host] == [True, True, True]
    assert again.events[0].kind == "pll_loss" and again.eth[0].after_reset


@pytest.mark.parametrize("bad", ["event 4000 pll_loss", "event 4000 pll_loss 0",
                                 "eth 0 5000 len 64 seed 3 after_reset after_reset"])
def test_new_lines_rejected_when_malformed(bad):
    with pytest.raises(StimulusError):
        parse_stimulus("end 100000\nphy 0 phase_ps 1\n" + bad + "\n")


def test_macreset_record():
    log = parse_log("epoch 1000\nmacreset 500.000 628\n")
    record = log.of_kind("macreset")[0]
    assert (record.time, record.until) == (500, 628)
    for bad in ("macreset 500", "macreset 500 400"):
        with pytest.raises(LogError):
            parse_log("epoch 1000\n" + bad + "\n")


def test_testbench_vectors_carry_the_new_fields(tmp_path):
    source = tmp_path / "case.stim"
    source.write_text("end 100000\nlink 0 phase_ps 0 delay_ns 0\nphy 0 phase_ps 100\n"
                      "host 1000 write 0x0006 0x00000001 after_reset\n"
                      "event 4000 pll_loss 3000\n"
                      "eth 0 5000 len 64 seed 3 after_reset\n")
    target = tmp_path / "case.vec"
    subprocess.run([sys.executable, str(ROOT / "tb" / "stim2vec.py"), str(source), str(target)], check=True,
                   env={"PYTHONPATH": str(ROOT / "tests" / "model")})
    rows = [list(map(int, line.split())) for line in target.read_text().splitlines()[1:]]
    assert [15, 4000000, 3000] == next(row for row in rows if row[0] == 15)[:3]
    assert next(row for row in rows if row[0] == 3)[6] == 1
    assert next(row for row in rows if row[0] == 13)[8] == 1


# ---- The case ---------------------------------------------------------------

def test_generator_writes_committed_case(tmp_path):
    assert generate(["--out", str(tmp_path), "--seed", "1", "domains"]) == 0
    assert (tmp_path / "domains.stim").read_text() == CASE.read_text()


def test_case_content():
    stimulus = read_stimulus(str(CASE))
    kinds = [event.kind for event in stimulus.events]
    assert kinds == ["pll_loss", "reset_core"]
    assert len(MAC_RESET_WRITE.findall(CASE.read_text())) == 2
    assert sum(op.after_reset for op in stimulus.host) == 2
    assert {frame.port for frame in stimulus.eth if frame.after_reset} == {0, 1}


def test_pll_loss_is_a_core_reset(ideal):
    model = Model(read_stimulus(str(CASE)), parse_log(ideal))
    assert len(model.segments) == 3


def test_case_passes_its_ideal_log(tmp_path, ideal):
    status, report = compare_text(tmp_path, CASE.read_text(), ideal)
    assert status == 0, report
    assert report.count("record: mac reset") == 8


# ---- Failing inputs ---------------------------------------------------------

def test_run_without_mac_reset_fails(tmp_path):
    quiet = MAC_RESET_WRITE.sub(r"\1 0x00000000", CASE.read_text())
    log = ideal_log(parse_stimulus(quiet))
    status, report = compare_text(tmp_path, CASE.read_text(), log)
    assert status == 1
    assert report.count("macreset expected asserted got missing") == 2
    assert report.count("expected cut without FCS got whole") == 4


def test_cut_frame_sent_whole_fails(tmp_path, ideal):
    stimulus = read_stimulus(str(CASE))
    lines = ideal.splitlines()
    reset = next(line for line in lines if line.startswith("macreset"))
    on = float(reset.split()[1])
    index, cut = next((number, line) for number, line in enumerate(lines)
                      if line.startswith("ethtx 0 ") and float(line.split()[2]) < on
                      and float(line.split()[2]) + 8 * (int(line.split()[5]) + 1) > on)
    words = cut.split()
    sfd = int(float(words[2]))
    source = next(frame for frame in stimulus.control.values() if frame.length == 1500)
    whole = bytearray(source.data())
    assert whole.hex().startswith(words[7][:40])
    words[5] = str(len(whole))
    words[7] = whole.hex()
    lines[index] = " ".join(words)
    status, report = compare_text(tmp_path, CASE.read_text(), "\n".join(lines) + "\n")
    assert status == 1
    assert "cut at stim:" in report and "expected last byte by %d" % (on + c.MAC_CUT_NS) in report
    assert sfd < on


def test_late_restart_fails(tmp_path, ideal):
    lines = ideal.splitlines()
    reset = next(number for number, line in enumerate(lines) if line.startswith("macreset"))
    release = int(lines[reset].split()[2])
    index = next(number for number in range(reset, len(lines)) if lines[number].startswith("ethtx 0 "))
    words = lines[index].split()
    assert float(words[2]) == release + c.MAC_RESTART_SFD_NS
    words[2] = "%d.000" % (release + c.MAC_RESTART_SFD_NS + 8)
    lines[index] = " ".join(words)
    status, report = compare_text(tmp_path, CASE.read_text(), "\n".join(lines) + "\n")
    assert status == 1
    assert "first frame after stim:" in report


def test_frame_after_receive_reset_must_be_taken(tmp_path, ideal):
    stimulus = read_stimulus(str(CASE))
    line = next(frame.line for frame in stimulus.eth if frame.after_reset)
    kept = [text for text in ideal.splitlines() if not re.match(r"rxcommit \d \S+ %d " % line, text)]
    assert len(kept) == len(ideal.splitlines()) - 1
    status, report = compare_text(tmp_path, CASE.read_text(), "\n".join(kept) + "\n")
    assert status == 1
    assert "stim:%d" % line in report


# ---- PLL lock loss with an enabled alarm ------------------------------------

CASES = ROOT / "tests" / "cases"
PLL_CASES = {"pllstatus": ["+pll_irq_low"], "pllphy": ["+pll_irq_low", "+pll_phy_reset"]}


@pytest.mark.parametrize("name", sorted(PLL_CASES))
def test_pll_generator_writes_committed_case(tmp_path, name):
    assert generate(["--out", str(tmp_path), "--seed", "1", name]) == 0
    assert (tmp_path / (name + ".stim")).read_text() == (CASES / (name + ".stim")).read_text()


@pytest.mark.parametrize("name", sorted(PLL_CASES))
def test_pll_case_content(name):
    stimulus = read_stimulus(str(CASES / (name + ".stim")))
    assert [event.kind for event in stimulus.events] == ["pll_loss"]
    assert (CASES / (name + ".args")).read_text().split() == PLL_CASES[name]
    stop = stimulus.events[0].time_ns
    enable = next(op for op in stimulus.host if op.kind == "write" and op.address == 0x0005)
    alarm_read = next(op for op in stimulus.host if op.kind == "read" and op.address == 0x0004)
    assert enable.data & 0x4 and alarm_read.time_ns + c.SPI_READ_NS < stop
    assert stimulus.sync.period_ns != c.SYNC_PERIOD_RESET
    ports = {op.address for op in stimulus.host if op.kind == "write" and op.data == 1 and op.time_ns < stop}
    assert ports >= ({0x0300, 0x0310} if "+pll_phy_reset" in PLL_CASES[name] else set())


@pytest.mark.parametrize("name", sorted(PLL_CASES))
def test_pll_case_passes_its_ideal_log(tmp_path, name):
    text = (CASES / (name + ".stim")).read_text()
    status, report = compare_text(tmp_path, text, ideal_log(parse_stimulus(text)))
    assert status == 0, report
