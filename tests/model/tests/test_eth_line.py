# ----------------------------------------------------------------------------
# test_eth_line.py  Fragment rule, buffer words and counter map
# ----------------------------------------------------------------------------

from math import ceil

import pytest

from fhs_model import constants as c
from fhs_model.eth import words_of
from fhs_model.ethline import LineSchedule, fragment_span

SLOT = 20
T0 = 100000


def iq(release, payload):
    """(R, departure, line free) of an IQ frame that leaves on time."""
    return (release, release, release + SLOT * (payload + 14 + 1))


def rule(distance, remaining):
    """Largest n with 1 <= n <= min(36, remaining) and 20 (n + 3) <= distance."""
    best = 0
    for n in range(1, min(36, remaining) + 1):
        if distance is None or SLOT * (n + 3) <= distance:
            best = n
    return best


# ---- Fragment length --------------------------------------------------------

@pytest.mark.parametrize("distance, expected", [
    (79, 0), (80, 1), (99, 1), (100, 2), (120, 3), (779, 35), (780, 36), (959, 36), (5000, 36),
])
def test_fragment_length_before_release(distance, expected):
    assert rule(distance, 1000) == expected
    schedule = LineSchedule(0, [iq(T0 + distance, 64)])
    assert schedule.allowed(T0, 1000) == expected


def test_fragment_length_without_header():
    schedule = LineSchedule(0, [])
    assert schedule.allowed(T0, 1000) == 36
    assert schedule.allowed(T0, 36) == 36
    assert schedule.allowed(T0, 17) == 17
    assert schedule.allowed(T0, 1) == 1


@pytest.mark.parametrize("distance, remaining", [(100, 1), (100, 5), (300, 7), (780, 36), (779, 36)])
def test_fragment_length_limited_by_remaining(distance, remaining):
    schedule = LineSchedule(0, [iq(T0 + distance, 64)])
    assert schedule.allowed(T0, remaining) == rule(distance, remaining)


def test_fragment_length_takes_next_release_only():
    schedule = LineSchedule(0, [iq(T0 - 4000, 64), iq(T0 + 200, 64), iq(T0 + 4000, 64)])
    assert schedule.allowed(T0, 100) == 7


def test_no_fragment_when_frame_due():
    schedule = LineSchedule(0, [iq(T0, 64)])
    assert schedule.allowed(T0, 100) == 0


def test_fragment_span():
    assert [fragment_span(n) for n in (1, 8, 36)] == [80, 220, 780]


# ---- Fragment sequence ------------------------------------------------------

def test_fragments_on_free_line():
    schedule = LineSchedule(0, [])
    assert schedule.place(T0, 100) == [(T0, 36), (T0 + 780, 36), (T0 + 1560, 28)]


def test_fragments_around_iq_frame():
    # 780 ns of room for the first fragment, then 220 ns before R, then the
    # line is busy until the IQ frame and its idle have left.
    release = T0 + 1000
    free = release + SLOT * (64 + 15)
    schedule = LineSchedule(0, [iq(release, 64)])
    assert schedule.place(T0, 100) == [(T0, 36), (T0 + 780, 8), (free, 36), (free + 780, 20)]


def test_fragment_waits_for_room():
    # 60 ns to R leaves no room, so the next chance is after the frame.
    release = T0 + 60
    schedule = LineSchedule(0, [iq(release, 100)])
    assert schedule.place(T0, 10) == [(release + SLOT * 115, 10)]


def test_last_fragment_takes_the_rest():
    placed = LineSchedule(0, []).place(T0, 72)
    assert [n for _, n in placed] == [36, 36]
    placed = LineSchedule(0, []).place(T0, 73)
    assert [n for _, n in placed] == [36, 36, 1]


# ---- Buffer words -----------------------------------------------------------

@pytest.mark.parametrize("length", [1, 2, 63, 64, 65, 100, 1521, 1522, 2000])
def test_words_of_frame(length):
    assert words_of(length) == 3 + ceil(length / 2)
    assert words_of(length) == 3 + (length + 1) // 2


def test_words_of_fixed_points():
    assert (words_of(64), words_of(65), words_of(1522)) == (35, 36, 764)


def test_buffer_sizes():
    # 2 KiB queue and reassembly buffer, 4 KiB FIFOs, 16 data bits a word
    assert c.QUEUE_WORDS * 2 == 2048 and c.REASM_WORDS * 2 == 2048
    assert c.RX_FIFO_WORDS * 2 == 4096 and c.TX_FIFO_WORDS * 2 == 4096


# ---- Counter and register map -----------------------------------------------

LINK_CONTROL_K = {0: "good", 1: "fcs", 2: "length", 3: "aborted", 4: "sequence", 5: "no room",
                  6: "flush", 7: "parity", 8: "copy fcs", 9: "queue parity"}
PORT_K = set(range(15)) | set(range(16, 24))
OUTPUT_CONTROL_K = {11, 12, 13, 14, 15}


@pytest.mark.parametrize("link", range(12))
def test_link_control_counter_base(link):
    assert [c.lctl_counter(link, k) for k in range(16)] == [400 + 16 * link + k for k in range(16)]


@pytest.mark.parametrize("port", [0, 1])
def test_port_counter_base(port):
    assert [c.port_counter(port, k) for k in range(32)] == [608 + 32 * port + k for k in range(32)]


def test_counter_blocks_do_not_overlap():
    owners = {}
    blocks = [("link", i, 16 * i, 16) for i in range(12)] + [("out", o, 192 + 16 * o, 16) for o in range(12)]
    blocks += [("global", 0, 384, 16)] + [("lctl", i, c.lctl_counter(i, 0), 16) for i in range(12)]
    blocks += [("port", p, c.port_counter(p, 0), 32) for p in range(2)]
    for name, unit, base, size in blocks:
        for index in range(base, base + size):
            assert index not in owners, (name, unit, index, owners.get(index))
            owners[index] = (name, unit)
    assert max(owners) < 1024


def test_counter_names():
    assert (c.C_LCTL_GOOD, c.C_LCTL_FCS, c.C_LCTL_LENGTH, c.C_LCTL_ABORTED, c.C_LCTL_SEQUENCE, c.C_LCTL_NO_ROOM,
            c.C_LCTL_FLUSH, c.C_LCTL_PARITY, c.C_LCTL_COPY_FCS) == tuple(range(9))
    assert (c.C_PORT_RX_GOOD, c.C_PORT_RX_BYTES, c.C_PORT_RX_FCS, c.C_PORT_RX_RUNT, c.C_PORT_RX_OVERSIZE,
            c.C_PORT_RX_FULL, c.C_PORT_NO_DEST, c.C_PORT_NO_QUEUE, c.C_PORT_RX_FLUSH, c.C_PORT_FWD_FCS,
            c.C_PORT_RX_PTP, c.C_PORT_RX_PARITY, c.C_PORT_FORWARDED) == (0, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14)
    assert (c.C_PORT_TX_SENT, c.C_PORT_TX_BYTES, c.C_PORT_TX_ER, c.C_PORT_TX_FLUSH, c.C_PORT_TX_PTP,
            c.C_PORT_TX_PARITY) == (16, 18, 20, 21, 22, 23)
    assert (c.C_OUT_FRAGMENT, c.C_OUT_CF_SENT, c.C_OUT_CF_ABORTED, c.C_OUT_CF_DROPPED,
            c.C_OUT_CF_FLUSH) == (11, 12, 13, 14, 15)
    assert c.C_LINK_FRAGMENT == 8
    assert {c.C_PORT_RX_GOOD, c.C_PORT_RX_BYTES, c.C_PORT_TX_SENT, c.C_PORT_TX_BYTES} == c.PORT_WIDE_COUNTERS


def defined_ethernet_counters():
    """Indices that the counter tables give to the Ethernet and control-frame events."""
    indices = {192 + 16 * o + k for o in range(12) for k in OUTPUT_CONTROL_K}
    indices |= {16 * i + 8 for i in range(12)}
    indices |= {400 + 16 * i + k for i in range(12) for k in LINK_CONTROL_K}
    indices |= {608 + 32 * p + k for p in range(2) for k in PORT_K}
    return indices


def test_every_defined_counter_is_kept():
    assert defined_ethernet_counters() <= set(c.eth_counter_indices())


def test_no_spare_counter_is_kept():
    extra = sorted(set(c.eth_counter_indices()) - defined_ethernet_counters())
    assert extra == []


def test_register_addresses():
    assert [c.eth_register(p, c.ETH_CTRL) for p in (0, 1)] == [0x0300, 0x0310]
    assert [c.eth_register(p, c.ETH_FLOOD) for p in (0, 1)] == [0x0301, 0x0311]
    assert [c.eth_register(p, c.ETH_STATUS) for p in (0, 1)] == [0x0302, 0x0312]
    assert [c.da_register(e, False) for e in (0, 1, 15)] == [0x0400, 0x0404, 0x043C]
    assert [c.da_register(e, True) for e in (0, 1, 15)] == [0x0401, 0x0405, 0x043D]
    assert (c.ETH_CTRL_ENABLE, c.ETH_CTRL_RX_RESET, c.LINK_CTRL_ETH_PORT) == (0x1, 0x2, 0x4)
    assert (c.INJECT_QUEUE, c.INJECT_REASM, c.INJECT_RX_FIFO, c.INJECT_TX_FIFO) == (2, 3, 4, 5)


def test_frame_limits():
    assert (c.ETH_MIN, c.ETH_MAX, c.FRAGMENT_MAX, c.FCS_BYTES) == (64, 1522, 36, 4)
