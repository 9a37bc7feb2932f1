# ----------------------------------------------------------------------------
# test_eth_cut.py  Frames cut by CTRL.mac_reset, bursts and the restart
# ----------------------------------------------------------------------------

import io
import pathlib
import re
from fractions import Fraction
from types import SimpleNamespace

import pytest

from fhs_model import compare
from fhs_model import constants as c
from fhs_model import eth
from fhs_model.ideal import ideal_log
from fhs_model.stim import read_stimulus

CASE = pathlib.Path(__file__).resolve().parents[2] / "cases" / "ethcut.stim"


@pytest.fixture(scope="module")
def ideal():
    return ideal_log(read_stimulus(str(CASE)))


def compare_lines(tmp_path, lines, case=CASE):
    log_path = tmp_path / "case.log"
    log_path.write_text("\n".join(lines) + "\n")
    stream = io.StringIO()
    status = compare.run(str(case), str(log_path), stream)
    return status, stream.getvalue()


def first_burst(lines):
    return next(number for number, line in enumerate(lines)
                if line.startswith("ethtx ") and line.endswith(" 00 0 -1 -"))


def test_case_has_bursts_of_several_lengths(ideal):
    bursts = [line.split()[3] for line in ideal.splitlines() if line.startswith("ethtx ") and " 00 0 -1 -" in line]
    assert len(bursts) >= 4 and len(set(bursts)) >= 3


def test_burst_is_a_cut_frame(tmp_path, ideal):
    status, report = compare_lines(tmp_path, ideal.splitlines())
    assert status == 0, report
    assert "before its first byte" in report


def test_burst_with_tx_er_fails(tmp_path, ideal):
    lines = ideal.splitlines()
    index = first_burst(lines)
    words = lines[index].split()
    words[6] = "0"
    lines[index] = " ".join(words)
    status, report = compare_lines(tmp_path, lines)
    assert status == 1
    assert "preamble-only burst expected 1 to 7 x 55, no TX_ER" in report


def test_late_burst_fails(tmp_path, ideal):
    lines = ideal.splitlines()
    index = first_burst(lines)
    reset = next(line for line in lines[index:] if line.startswith("macreset"))
    on = int(reset.split()[1])
    words = lines[index].split()
    begin = float(words[2])
    words[3] = str(int((on + c.MAC_CUT_NS - begin) // c.RGMII_BYTE_NS) + 1)
    lines[index] = " ".join(words)
    status, report = compare_lines(tmp_path, lines)
    assert status == 1
    assert "expected last byte by %d" % (on + c.MAC_CUT_NS) in report


def test_burst_without_reset_fails(tmp_path, ideal):
    lines = ideal.splitlines()
    index = first_burst(lines)
    words = lines[index].split()
    words[2] = "%.3f" % (float(words[2]) - 3000)
    lines.insert(index, " ".join(words))
    del lines[index + 1]
    status, report = compare_lines(tmp_path, lines)
    assert status == 1
    assert "got unknown, 0 bytes" in report


# ---- Round-robin order with a backlog on every link --------------------------

SATURATED = CASE.parent / "ethcutsat.stim"


@pytest.fixture(scope="module")
def saturated():
    return ideal_log(read_stimulus(str(SATURATED))).splitlines()


def round_robin_failures(tmp_path, lines):
    _, report = compare_lines(tmp_path, lines, SATURATED)
    return [line for line in report.splitlines() if "round-robin" in line]


def test_backlog_keeps_round_robin(tmp_path, saturated):
    assert round_robin_failures(tmp_path, saturated) == []


def test_link_passed_over_fails(tmp_path, saturated):
    lines = list(saturated)
    sent = [number for number, line in enumerate(lines) if line.startswith("ethtx 0 ") and not line.endswith(" -")]

    # The next link's frame and the first link's next frame change places
    first, second = sent[101], sent[103]
    words_first, words_second = lines[first].split(), lines[second].split()
    words_first[5:], words_second[5:] = words_second[5:], words_first[5:]
    lines[first], lines[second] = " ".join(words_first), " ".join(words_second)
    assert len(round_robin_failures(tmp_path, lines)) == 1


# ---- First frame after a MAC reset on a saturated port ---------------------

def restarts(report):
    """(reset line, port, delay) of every restart the check decided."""
    found = re.findall(r"mac reset stim:(\d+): port (\d) sent stim:\d+ with its SFD (\d+) ns after the release",
                       report)
    return [(int(line), int(port), int(delay)) for line, port, delay in found]


def reset_writes():
    stimulus = read_stimulus(str(SATURATED))
    return [op.line for op in stimulus.host if op.kind == "write" and op.address == c.REG_CTRL
            and op.data & c.CTRL_MAC_RESET]


def first_after(lines, reset_line, port):
    """Index of the first ethtx line of port after the macreset record of stimulus line reset_line."""
    writes = reset_writes()
    resets = [number for number, line in enumerate(lines) if line.startswith("macreset")]
    index = resets[writes.index(reset_line)]
    on = float(lines[index].split()[1])
    return next(number for number in range(index, len(lines))
                if lines[number].startswith("ethtx %d " % port) and float(lines[number].split()[2]) > on)


def shift(lines, index, ns):
    words = lines[index].split()
    words[2] = "%.3f" % (float(words[2]) + ns)
    lines[index] = " ".join(words)


def test_ideal_log_passes_with_late_first_frames(tmp_path, saturated):
    status, report = compare_lines(tmp_path, saturated, SATURATED)
    assert status == 0, report
    decided = restarts(report)
    assert len(decided) >= 10
    assert all(delay == c.MAC_RESTART_SFD_NS for _, _, delay in decided)

    # Some first frames were still being copied at the reset and leave later
    undecided = re.search(r"(\d+) first frame after a MAC reset not surely in the transmit FIFO", report)
    assert undecided and int(undecided.group(1)) >= 10


def test_decided_restart_one_cycle_late_fails(tmp_path, saturated):
    _, report = compare_lines(tmp_path, saturated, SATURATED)
    reset_line, port, _ = restarts(report)[0]
    lines = list(saturated)
    shift(lines, first_after(lines, reset_line, port), c.MAC_GRID_NS)
    status, report = compare_lines(tmp_path, lines, SATURATED)
    assert status == 1
    assert re.search(r"port %d frame stim:\d+ first frame after stim:%d expected SFD at" % (port, reset_line),
                     report)


def test_undecided_first_frame_far_late_fails(tmp_path, saturated):
    _, report = compare_lines(tmp_path, saturated, SATURATED)
    decided = {(line, port) for line, port, _ in restarts(report)}

    # The frame moves into the idle time behind it, keeping the gap
    lines = list(saturated)
    moves = []
    for reset_line in reset_writes():
        for port in range(c.PORTS):
            if (reset_line, port) in decided:
                continue
            index = first_after(lines, reset_line, port)
            words = lines[index].split()
            end = float(words[2]) + c.RGMII_BYTE_NS * (int(words[5]) + 1)
            following = next(number for number in range(index + 1, len(lines))
                             if lines[number].startswith("ethtx %d " % port))
            begin = float(lines[following].split()[2]) - c.RGMII_BYTE_NS * c.PREAMBLE_BYTES
            moves.append((begin - end - c.RGMII_BYTE_NS * (c.IFG_BYTES + 1), index, reset_line))
    room, index, reset_line = max(moves)
    shift(lines, index, room)
    status, report = compare_lines(tmp_path, lines, SATURATED)
    assert status == 1
    assert re.search(r"first frame after stim:%d expected first preamble byte by" % reset_line, report)
    assert "inter-frame gap" not in report


# ---- Copy-end bound of one frame -------------------------------------------

# On the design in ethcutsat a busy arbiter commits every 16 (D + 13) ns for
# D data words, 928 ns for a 90-byte frame

def frame(end, length):
    return SimpleNamespace(end=Fraction(end), data=bytes(length))


def test_busy_arbiter_chains_copies():
    bound = eth.EthChecker._copy_bound(Fraction(10000), frame(0, 90), eth.words_of(90), [], [])
    assert bound - 10000 == 928
    following = eth.EthChecker._copy_bound(bound, frame(0, 90), eth.words_of(90), [], [])
    assert following - bound == 928


def test_idle_arbiter_waits_for_reassembly():
    bound = eth.EthChecker._copy_bound(Fraction(0), frame(10000, 64), eth.words_of(64), [], [])
    assert bound == 10000 + 600 + 64 + 16 * 35


def test_frame_never_sent_is_counted_whole():
    bound = eth.EthChecker._copy_bound(Fraction(10000), frame(0, 64), eth.words_of(64), [frame(0, 120)], [])
    assert bound == 10000 + 160 + 16 * 63 + 160 + 16 * 35


def test_full_fifo_waits_for_room():
    held = [(Fraction(12000), 1400), (Fraction(15000), 600)]
    bound = eth.EthChecker._copy_bound(Fraction(10000), frame(0, 1500), eth.words_of(1500), [], held)
    assert bound == 12000 + 16 + 16 * 753


def test_unknown_predecessor_leaves_no_bound():
    assert eth.EthChecker._copy_bound(None, frame(0, 64), eth.words_of(64), [], []) is None
