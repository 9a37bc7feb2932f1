# ----------------------------------------------------------------------------
# test_eth_paths.py  Realignment time checks
# ----------------------------------------------------------------------------

import pytest

from test_eth_flow import EthCase

RELINK_NS = 150000
LIMIT_NS = 10000000


def relink_case():
    case = EthCase()
    case.write(0x1000 + 2 * 0x200 + 1, 0x1000 | (1 << 5))
    case.write(0x0200 + 16 * 5, 0x201)
    case.enable()
    start = case.ready()
    for number in range(6):
        case.line("frame 2 %d path 1 len 128 seed %d" % (start + 5000 * number, number + 1))
    case.eth(0, start, 64, 1)
    case.line("event %d relink 3" % RELINK_NS)
    case.traffic_ns = RELINK_NS + LIMIT_NS
    return case.run()


@pytest.fixture(scope="module")
def relinked():
    return relink_case()


def align_line(outcome, link):
    lines = [line for line in outcome.log.splitlines() if line.startswith("align %d " % link)]
    assert len(lines) == 2
    return lines[1]


def realigned_at(outcome, local_ns):
    line = align_line(outcome, 3)
    return outcome.replace(line, "align 3 %d" % local_ns)


def test_relink_case_passes(relinked):
    status, report = relinked.compare()
    assert status == 0, report


def test_realignment_at_limit_passes(relinked):
    # The relink is at sim RELINK_NS and the epoch at 2000 ns.
    status, report = relinked.compare(realigned_at(relinked, RELINK_NS - 2000 + LIMIT_NS))
    assert status == 0, report


def test_realignment_past_limit_fails(relinked):
    status, report = relinked.compare(realigned_at(relinked, RELINK_NS - 2000 + LIMIT_NS + 1))
    assert status == 1, report
    assert "realignment" in report


def test_missing_realignment_fails(relinked):
    line = align_line(relinked, 3)
    status, report = relinked.compare(relinked.replace(line + "\n", ""))
    assert status == 1, report
