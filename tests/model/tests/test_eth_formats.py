# ----------------------------------------------------------------------------
# test_eth_formats.py  Ethernet stimulus lines, log records, compare status
# ----------------------------------------------------------------------------

import io
import tempfile
from pathlib import Path

import pytest

from fhs_model import compare
from fhs_model.log import LogError, parse_log
from fhs_model.stim import StimulusError, parse_stimulus

from test_eth_flow import EthCase

# ---- Stimulus lines ---------------------------------------------------------

STIM_HEAD = "end 300000\nlink 0 phase_ps 0 delay_ns 0\ncfrm 7 len 100 seed 3\n"

GOOD_STIM = [
    "phy 0 phase_ps 0",
    "phy 1 phase_ps 7999",
    "phy 0 ppm_at 1000 -200",
    "phy 1 ppm_at 1000 200",
    "phy 1 ppm_at 5000 12.345",
    "phy 0 stop 20000 3000",
    "eth 0 100 len 5 seed 0",
    "eth 1 100 len 2000 seed 4294967295",
    "eth 0 100 len 64 seed 1 da 0x01005e000001 sa 020000000001 tag 0x0123 ptp 3 corr 0x0000000000010000",
    "eth 0 100 len 64 seed 1 type 0x0800 fcs_err rx_er 63 pre 1 gap 12",
    "eth 0 100 len 64 seed 1 pre 7 gap 100 rx_er 0",
    "eth 0 100 len 10 seed 1 da ffffffffffff",
    "eth 0 100 len 16 seed 1 sa 0x020000000001",
    "eth 0 100 len 20 seed 1 tag 8100",
    "eth 0 100 len 18 seed 1 type 88b5",
    "eth 0 100 len 22 seed 1 tag 1 type 0806",
    "eth 0 100 len 34 seed 1 ptp 15 corr ffffffffffffffff",
    "eth 0 100 len 38 seed 1 tag 0 ptp 0 corr 0",
    "cfrm 8 len 5 seed 2",
    "cfrm 9 len 2000 seed 2 da 020000000001 sa 020000000002 tag 0x0fff ptp 1 corr 0x1 fcs_err",
    "frag 0 100 7 0 36 first more",
    "frag 0 100 7 36 48 next last",
    "frag 0 100 7 99 1 next abort flip 0",
    "frag 0 100 7 10 0 first more",
    "frag 0 100 7 0 20 first more flip 19 code_err 0",
]


@pytest.mark.parametrize("good", GOOD_STIM)
def test_stimulus_accepts_line(good):
    parse_stimulus(STIM_HEAD + good + "\n")


BAD_STIM = [
    "phy 2 phase_ps 0",
    "phy 0 phase_ps 8000",
    "phy 0 phase_ps -1",
    "phy 0 phase_ps",
    "phy 0 phase_ps 1 2",
    "phy 0 ppm_at 1000 200.5",
    "phy 0 ppm_at 1000 -200.001",
    "phy 0 ppm_at 1000 1.2345",
    "phy 0 ppm_at 1000",
    "phy 0 ppm_at 0x10 1",
    "phy 0 stop 1000",
    "phy 0 stop 1000 10 10",
    "phy 0 jitter 5",
    "eth 2 100 len 64 seed 1",
    "eth 0 100 len 4 seed 1",
    "eth 0 100 len 2001 seed 1",
    "eth 0 100 len 64",
    "eth 0 100 len 64 seed",
    "eth 0 100 size 64 seed 1",
    "eth 0 0x64 len 64 seed 1",
    "eth 0 100 len 64 seed 4294967296",
    "eth 0 100 len 64 seed 1 bogus",
    "eth 0 100 len 64 seed 1 da",
    "eth 0 100 len 64 seed 1 da 1000000000000",
    "eth 0 100 len 64 seed 1 da 02000000000g",
    "eth 0 100 len 64 seed 1 sa 0x1000000000000",
    "eth 0 100 len 64 seed 1 tag 0x10000",
    "eth 0 100 len 64 seed 1 type 0x10000",
    "eth 0 100 len 64 seed 1 type 0800 ptp 0 corr 0",
    "eth 0 100 len 64 seed 1 ptp 16 corr 0",
    "eth 0 100 len 64 seed 1 ptp -1 corr 0",
    "eth 0 100 len 64 seed 1 ptp 0",
    "eth 0 100 len 64 seed 1 ptp 0 0",
    "eth 0 100 len 64 seed 1 ptp 0 corr 0x10000000000000000",
    "eth 0 100 len 19 seed 1 tag 0x0001",
    "eth 0 100 len 33 seed 1 ptp 0 corr 0",
    "eth 0 100 len 37 seed 1 tag 1 ptp 0 corr 0",
    "eth 0 100 len 17 seed 1 type 0800",
    "eth 0 100 len 21 seed 1 tag 1 type 0800",
    "eth 0 100 len 9 seed 1 da 020000000001",
    "eth 0 100 len 15 seed 1 sa 020000000001",
    "eth 0 100 len 64 seed 1 rx_er 64",
    "eth 0 100 len 64 seed 1 rx_er -1",
    "eth 0 100 len 64 seed 1 pre 0",
    "eth 0 100 len 64 seed 1 pre 8",
    "eth 0 100 len 64 seed 1 gap 11",
    "eth 0 100 len 64 seed 1 fcs_err fcs_err",
    "eth 0 100 len 64 seed 1 da 020000000001 da 020000000002",
    "eth 0 100 len 64 seed 1 fcs_err 1",
    "cfrm 7 len 64 seed 1",
    "cfrm 8 len 2001 seed 1",
    "cfrm 8 len 4 seed 1",
    "cfrm 8 len 64",
    "cfrm 8 len 64 seed 1 rx_er 3",
    "cfrm 8 len 64 seed 1 pre 3",
    "cfrm 8 len 64 seed 1 gap 20",
    "cfrm 8 len 33 seed 1 ptp 0 corr 0",
    "cfrm 8 len 64 seed 1 ptp 0 corr 0 type 0800",
    "frag 12 100 7 0 36 first more",
    "frag 0 100 8 0 36 first more",
    "frag 0 100 7 0 49 first more",
    "frag 0 100 7 90 11 next last",
    "frag 0 100 7 0 36 start more",
    "frag 0 100 7 0 36 first end",
    "frag 0 100 7 0 36 first",
    "frag 0 100 7 0 36 first more flip 36",
    "frag 0 100 7 0 36 first more code_err 36",
    "frag 0 100 7 0 36 first more flip",
    "frag 0 100 7 0 36 first more flip 1 flip 2",
    "frag 0 100 7 0 36 first more bogus 1",
    "frag 0 100 7 -1 36 first more",
    "frag 1 100 7 0 36 first more",
]


@pytest.mark.parametrize("bad", BAD_STIM)
def test_stimulus_rejects_line(bad):
    with pytest.raises(StimulusError):
        parse_stimulus(STIM_HEAD + bad + "\n")


def test_stimulus_fields():
    stimulus = parse_stimulus(STIM_HEAD + "\n".join([
        "phy 1 phase_ps 1234",
        "phy 1 ppm_at 5000 -12.5",
        "phy 1 stop 9000 700",
        "eth 1 4000 len 90 seed 12 da 01005e000001 sa 0x020000000002 tag 0x0064 ptp 2 corr 0x0102030405060708"
        " fcs_err rx_er 7 pre 3 gap 40",
        "eth 0 3000 len 64 seed 5",
        "frag 0 200 7 36 20 next abort flip 3 code_err 19",
    ]) + "\n")
    phy = stimulus.phys[1]
    assert phy.phase_ps == 1234
    assert [entry[:2] for entry in phy.ppm] == [(5000, -12.5)]
    assert [entry[:2] for entry in phy.stops] == [(9000, 700)]
    first, second = stimulus.eth
    assert (first.port, first.time_ns, first.length, first.seed) == (0, 3000, 64, 5)
    assert (first.rx_er, first.preamble, first.gap, first.fcs_err) == (None, 7, 12, False)
    assert (second.port, second.time_ns, second.length, second.seed, second.da, second.sa, second.tag) == \
        (1, 4000, 90, 12, 0x01005E000001, 0x020000000002, 0x0064)
    assert (second.ptp, second.correction, second.fcs_err, second.rx_er, second.preamble, second.gap) == \
        (2, 0x0102030405060708, True, 7, 3, 40)
    assert second.line == 7
    control = stimulus.control[7]
    assert (control.length, control.seed, control.line) == (100, 3, 3)
    fragment = stimulus.fragments[0]
    assert (fragment.link, fragment.time_ns, fragment.ident, fragment.offset, fragment.count) == (0, 200, 7, 36, 20)
    assert (fragment.start, fragment.end, fragment.flip, fragment.code_err, fragment.line) == \
        ("next", "abort", 3, 19, 9)


def test_stimulus_orders_frames_by_time_then_line():
    stimulus = parse_stimulus(STIM_HEAD + "eth 0 500 len 64 seed 1\neth 0 100 len 64 seed 2\n"
                              "eth 0 100 len 64 seed 3\n")
    assert [frame.seed for frame in stimulus.eth] == [2, 3, 1]


# ---- Log records ------------------------------------------------------------

LOG_HEAD = "epoch 2000000\ntxslot 0\n"

GOOD_LOG = [
    "ethin 0 100.000 5",
    "ethin 1 123456.125 12",
    "cfrx 11 300.500 9",
    "ethtx 1 5000.000 7 d5 4 -1 0a0b0c0d",
    "ethtx 0 5000 3 d5 2 4 ffee",
    "ethtx 0 5000 7 00 0 -1 -",
    "ethfault 0 100.000 half",
    "ethfault 1 100.000 er_idle",
    "ethfault 1 100.000 txc",
    "cftx 11 800 first 2 more abcd",
    "cftx 0 800 next 1 last 00",
    "cftx 3 800 next 3 abort 010203",
    "rxcommit 1 4096.000 17 0000abcd 05f2",
    "rxcommit 0 16 5 ffffffff 1fff",
    "align 11 2000",
    "align 0 12.5",
]


@pytest.mark.parametrize("good", GOOD_LOG)
def test_log_accepts_record(good):
    parse_log(LOG_HEAD + good + "\n")


BAD_LOG = [
    "ethin 2 100 5",
    "ethin 0 100",
    "ethin 0 100 5 6",
    "ethin 0 1e2 5",
    "ethin 0 100 0",
    "ethin 0 100 0x5",
    "cfrx 12 100 5",
    "cfrx 0 100",
    "cfrx 0 abc 5",
    "ethtx 2 5000 7 d5 1 -1 aa",
    "ethtx 0 5000 7 d5 1 -1",
    "ethtx 0 5000 7 d5 2 -1 aa",
    "ethtx 0 5000 7 d5 1 -1 aaa",
    "ethtx 0 5000 7 d5 1 -1 0xaa",
    "ethtx 0 5000 7 d5 1 -1 zz",
    "ethtx 0 5000 7 d5 1 -2 aa",
    "ethtx 0 5000 7 1d5 1 -1 aa",
    "ethtx 0 5000 -1 d5 1 -1 aa",
    "ethtx 0 5000 7 d5 2 -1 aa bb",
    "ethtx 0 5000 7 d5 3 -1 -",
    "ethfault 0 100",
    "ethfault 2 100 half",
    "ethfault 0 100 bogus",
    "ethfault 0 100 half more",
    "cftx 12 800 first 1 more aa",
    "cftx 0 800 start 1 more aa",
    "cftx 0 800 first 1 end aa",
    "cftx 0 800 first 2 more aa",
    "cftx 0 800 first 1 more",
    "cftx 0 800 first x more aa",
    "rxcommit 2 100 5 00000000 0040",
    "rxcommit 0 100 5 100000000 0040",
    "rxcommit 0 100 5 00000000 10040",
    "rxcommit 0 100 5 00000000",
    "rxcommit 0 100 x 00000000 0040",
    "rxcommit 0 100 5 0000000g 0040",
    "align 12 100",
    "align 0",
    "align 0 100 1",
    "rxdown 12 100",
    "txdown 0",
    "txup 0 100 1",
    "decode 0 100",
    "decode 0 100 up",
    "decode 12 100 on",
    "qadmit 0 100 2 00000000 10 1",
    "qadmit 0 100 0 00000000 2048 1",
    "qadmit 0 100 0 00000000 10 2",
    "qadmit 0 100 0 00000000 10",
    "qadmit 0 100 0 0000000g 10 1",
]


@pytest.mark.parametrize("bad", BAD_LOG)
def test_log_rejects_record(bad):
    with pytest.raises(LogError, match=r"\bline 3\b"):
        parse_log(LOG_HEAD + bad + "\nethin 0 100 5\n")


def test_log_fields():
    log = parse_log(LOG_HEAD + "\n".join([
        "ethin 1 100.250 5",
        "cfrx 4 300 9",
        "ethtx 1 5000.000 7 d5 4 11 0a0b0c0d",
        "ethfault 0 7 er_idle",
        "cftx 9 800 next 2 abort abcd",
        "rxcommit 1 4096 17 0000abcd 19f2",
        "align 3 2000",
        "rxdown 5 700.5",
        "txdown 6 800",
        "txup 11 900",
        "decode 2 1000 off",
        "qadmit 7 4320 1 0000abcd 1021 0",
    ]) + "\n")
    ethin, cfrx, ethtx, fault, cftx, commit, align, rxdown, txdown, txup, decode, admit = log.records[2:]
    assert (rxdown.kind, rxdown.link, float(rxdown.time)) == ("rxdown", 5, 700.5)
    assert (txdown.kind, txdown.link, txdown.time, txup.kind, txup.link, txup.time) == \
        ("txdown", 6, 800, "txup", 11, 900)
    assert (decode.link, decode.time, decode.decoding) == (2, 1000, False)
    assert (admit.link, admit.time, admit.port, admit.stamp, admit.free, admit.admitted) == \
        (7, 4320, 1, 0xABCD, 1021, False)
    assert (ethin.port, float(ethin.time), ethin.stim_line) == (1, 100.25, 5)
    assert (cfrx.link, cfrx.time, cfrx.stim_line) == (4, 300, 9)
    assert (ethtx.port, ethtx.time, ethtx.preamble, ethtx.sfd, ethtx.count, ethtx.er_at, ethtx.payload) == \
        (1, 5000, 7, 0xD5, 4, 11, bytes([10, 11, 12, 13]))
    assert (fault.port, fault.time, fault.what) == (0, 7, "er_idle")
    assert (cftx.link, cftx.time, cftx.start_kind, cftx.count, cftx.end_kind, cftx.payload) == \
        (9, 800, "next", 2, "abort", bytes([0xAB, 0xCD]))
    assert (commit.port, commit.time, commit.stim_line, commit.stamp, commit.head) == (1, 4096, 17, 0xABCD, 0x19F2)
    assert (align.link, align.time) == (3, 2000)
    assert all(record.segment == 0 for record in log.records[2:])


# ---- Compare status ---------------------------------------------------------

@pytest.fixture(scope="module")
def small_case():
    case = EthCase()
    case.da(0, 0x020000000101, [2])
    case.link_port(3, 1)
    case.enable()
    start = case.ready()
    case.eth(0, start, 64, 1, "da 020000000101")
    case.cfrm(1, 64, 2)
    case.fragments(3, start, 1, [36, 28])
    case.read(608, 608 + 32 + 16)
    return case.run()


def test_small_case_passes(small_case):
    kinds = {record.kind for record in small_case.records}
    assert {"ethin", "rxcommit", "cftx", "cfrx", "ethtx", "align"} <= kinds
    status, report = small_case.compare()
    assert status == 0, report


@pytest.mark.parametrize("bad", [line for line in BAD_LOG if not line.startswith("ethfault 0 100 bogus")])
def test_compare_exits_2_on_bad_record(small_case, bad):
    status, report = small_case.compare(small_case.log + bad + "\n")
    assert status == 2, report


def test_compare_exits_2_on_unknown_fault_word(small_case):
    status, report = small_case.compare(small_case.log + "ethfault 0 100 bogus\n")
    assert status == 2, report


@pytest.mark.parametrize("what", ["half", "er_idle", "txc"])
def test_compare_fails_on_every_fault(small_case, what):
    status, report = small_case.compare(small_case.log + "ethfault 1 300000 %s\n" % what)
    assert status == 1, report


def test_compare_exits_2_on_record_before_epoch(small_case):
    line = next(line for line in small_case.log.splitlines() if line.startswith("ethin "))
    status, report = small_case.compare(line + "\n" + small_case.log)
    assert status == 2, report


@pytest.mark.parametrize("kind", ["ethin", "cfrx", "rxcommit"])
def test_compare_exits_2_without_measurements(small_case, kind):
    kept = [line for line in small_case.log.splitlines() if not line.startswith(kind + " ")]
    status, report = small_case.compare("\n".join(kept) + "\n")
    assert status == 2, report


@pytest.mark.parametrize("bad", ["eth 0 100 len 64 seed 1 pre 8", "frag 0 100 9 0 36 first more",
                                 "phy 0 ppm_at 100 300", "cfrm 1 len 64 seed 5"])
def test_compare_exits_2_on_bad_stimulus(small_case, bad):
    with tempfile.TemporaryDirectory() as folder:
        stim_path, log_path = Path(folder) / "case.stim", Path(folder) / "case.log"
        stim_path.write_text(small_case.stim + bad + "\n")
        log_path.write_text(small_case.log)
        status = compare.run(str(stim_path), str(log_path), io.StringIO())
    assert status == 2
