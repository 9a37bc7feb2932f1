# ----------------------------------------------------------------------------
# test_eth_flow.py  Ethernet cases through the ideal log and compare
# ----------------------------------------------------------------------------

import io
import tempfile
import zlib
from pathlib import Path

import pytest

from fhs_model import compare
from fhs_model.ideal import ideal_log
from fhs_model.log import parse_log
from fhs_model.stim import parse_stimulus

EPOCH_NS = 2000                 # sim time of the ideal log's epoch
WRITE_STEP_NS = 12000           # one SPI write and its gap
WRITE_LAND_NS = 15000           # a write has landed well before this
READ_STEP_NS = 13000            # one SPI read at 5 MHz and its gap
READ_AFTER_NS = 70000           # last Ethernet record to the first counter read
MASK64 = (1 << 64) - 1

ETH_KINDS = ("ethin", "cfrx", "ethtx", "ethfault", "cftx", "rxcommit")


def counter_address(index):
    return 0x4000 + index


def lctl(link, k):
    return 400 + 16 * link + k


def port_k(port, k):
    return 608 + 32 * port + k


def out_k(output, k):
    return 192 + 16 * output + k


def g(seed, k):
    return (seed * 167 + k * 13 + (k >> 8) * 59) % 256


def frame_bytes(length, seed, da=None, tag=None, ptp=None, corr=0, fcs_err=False):
    """Frame builder of the stimulus format (DA, tag, 1588 header, FCS)."""
    body = [g(seed, k) for k in range(length - 4)]
    body[0] &= 0xFE
    body[6] &= 0xFE
    if da is not None:
        body[0:6] = da.to_bytes(6, "big")
    e = 12
    if tag is not None:
        body[12:16] = [0x81, 0x00, tag >> 8, tag & 0xFF]
        e = 16
    body[e:e + 2] = [0x88, 0xF7] if ptp is not None else [0x88, 0xB5]
    if ptp is not None:
        body[e + 2:e + 18] = [ptp, 0x02, 0x00, 0x2C, 0, 0, 0, 0] + list(corr.to_bytes(8, "big"))
    data = bytearray(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")
    if fcs_err:
        data[-4] ^= 0x01
    return bytes(data)


def rule(distance, remaining):
    """Largest n with 1 <= n <= min(36, remaining) and 20 (n + 3) <= distance to R."""
    best = 0
    for n in range(1, min(36, remaining) + 1):
        if distance is None or 20 * (n + 3) <= distance:
            best = n
    return best


def with_residence(data, residence, first):
    """correctionField + residence x 2^16 and a fresh FCS, for an error-free frame."""
    body = bytearray(data[:-4])
    value = (int.from_bytes(body[first:first + 8], "big") + ((residence & 0xFFFFFFFF) << 16)) & MASK64
    body[first:first + 8] = value.to_bytes(8, "big")
    return bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class EthCase:
    """A stimulus with Ethernet traffic, its ideal log and the compare verdict."""

    def __init__(self, links=range(12)):
        self.lines = [None]
        self.host_ns = 20000
        self.traffic_ns = 0
        self.counters = []
        for link in links:
            self.line("link %d phase_ps 0 delay_ns 0" % link)

    def line(self, text):
        self.lines.append(text)
        return len(self.lines)

    # ---- Registers ----------------------------------------------------------
    def write(self, address, data):
        self.line("host %d write 0x%04x 0x%08x" % (self.host_ns, address, data))
        self.host_ns += WRITE_STEP_NS

    def da(self, entry, address, outputs, valid=True):
        mask = sum(1 << output for output in outputs)
        self.write(0x0400 + 4 * entry, address & 0xFFFFFFFF)
        self.write(0x0401 + 4 * entry, (int(valid) << 31) | (mask << 16) | (address >> 32))

    def flood(self, port, outputs):
        self.write(0x0301 + 16 * port, sum(1 << output for output in outputs))

    def link_port(self, link, port):
        self.write(0x0100 + 16 * link, 0x1 | (port << 2))

    def enable(self, ports=(0, 1)):
        for port in ports:
            self.write(0x0300 + 16 * port, 0x1)

    def ready(self):
        """Sim time by which every write so far has landed."""
        return self.host_ns + WRITE_LAND_NS

    def read(self, *indices):
        self.counters += indices

    # ---- Traffic ------------------------------------------------------------
    def eth(self, port, time_ns, length, seed, options=""):
        self.traffic_ns = max(self.traffic_ns, time_ns)
        return self.line(("eth %d %d len %d seed %d %s" % (port, time_ns, length, seed, options)).strip())

    def cfrm(self, ident, length, seed, options=""):
        return self.line(("cfrm %d len %d seed %d %s" % (ident, length, seed, options)).strip())

    def frag(self, link, time_ns, ident, offset, count, start, end, options=""):
        self.traffic_ns = max(self.traffic_ns, time_ns)
        return self.line(("frag %d %d %d %d %d %s %s %s" % (link, time_ns, ident, offset, count, start, end,
                                                            options)).strip())

    def fragments(self, link, time_ns, ident, sizes, ends=None, step_ns=2000):
        """Consecutive fragments of one frame, first K28.2 then K28.0; returns their line numbers."""
        numbers = []
        offset = 0
        for number, size in enumerate(sizes):
            end = ends[number] if ends else ("last" if number == len(sizes) - 1 else "more")
            numbers.append(self.frag(link, time_ns + step_ns * number, ident, offset, size,
                                     "first" if number == 0 else "next", end))
            offset += size
        return numbers

    # ---- Run ----------------------------------------------------------------
    def text(self, reads_ns=None):
        lines = list(self.lines)
        at = reads_ns
        for index in self.counters if reads_ns is not None else ():
            lines.append("host %d read 0x%04x" % (at, counter_address(index)))
            at += READ_STEP_NS
        end = max(self.traffic_ns + 400000, (at or 0) + 20000)
        lines[0] = "end %d" % end
        return "\n".join(lines) + "\n"

    def run(self):
        first = parse_log(ideal_log(parse_stimulus(self.text())))
        last = max((record.time for record in first.records if record.kind in ETH_KINDS), default=0)
        reads_ns = EPOCH_NS + int(last) + READ_AFTER_NS
        stim = self.text(reads_ns)
        return Outcome(stim, ideal_log(parse_stimulus(stim)))


class Outcome:
    """The ideal log of a case, taken apart."""

    def __init__(self, stim, log):
        self.stim = stim
        self.log = log
        self.records = parse_log(log).records
        self.reads = {record.value - 0x4000: record.data for record in self.records if record.kind == "read"}

    def of(self, kind, unit=None):
        found = [record for record in self.records if record.kind == kind]
        if unit is None:
            return found
        return [record for record in found if unit in (record.port, record.link)]

    def committed(self, port=None):
        return {record.stim_line for record in self.of("rxcommit", port)}

    def frames_out(self, output):
        """Control frames put together from the cftx records of an output: (first slot, bytes, end)."""
        frames = []
        current = None
        for record in self.of("cftx", output):
            if record.start_kind == "first":
                current = [record.time, bytearray(), None]
                frames.append(current)
            current[1] += record.payload
            if record.end_kind != "more":
                current[2] = record.end_kind
        return [(time, bytes(data), end) for time, data, end in frames]

    def outputs_of(self, data):
        """Outputs that sent a frame whose DA and SA match data."""
        return {record.link for record in self.of("cftx")
                if record.start_kind == "first" and record.payload[:12] == data[:12]}

    def compare(self, log=None):
        with tempfile.TemporaryDirectory() as folder:
            stim_path, log_path = Path(folder) / "case.stim", Path(folder) / "case.log"
            stim_path.write_text(self.stim)
            log_path.write_text(self.log if log is None else log)
            stream = io.StringIO()
            status = compare.run(str(stim_path), str(log_path), stream)
        return status, stream.getvalue()

    def replace(self, old, new):
        assert self.log.count(old) == 1, old
        return self.log.replace(old, new)


def read_line(index, value):
    return "read 0x%04x 0x%08x" % (counter_address(index), value)


# ----------------------------------------------------------------------------
# RGMII receive classes
# ----------------------------------------------------------------------------
UNICAST = 0x020000000101
UNICAST_TWO = 0x020000000102


def receive_case():
    # The two long frames go to different queues, so neither can meet a full one.
    case = EthCase()
    case.da(0, UNICAST, [2])
    case.da(1, UNICAST_TWO, [3])
    case.enable()
    start = case.ready()
    lines = {}
    frames = [("good64", 64, ""), ("runt63", 63, ""), ("good1522", 1522, ""), ("over1523", 1523, ""),
              ("fcs", 100, "fcs_err"), ("rx_er", 100, "rx_er 50"), ("runt5", 5, ""),
              ("tagged1522", 1522, "da %012x tag 0x0123" % UNICAST_TWO), ("over2000", 2000, ""), ("runt60", 60, ""),
              ("good65", 65, "")]
    for seed, (name, length, options) in enumerate(frames, start=1):
        address = "" if length < 10 or "da" in options else "da %012x" % UNICAST
        lines[name] = case.eth(0, start, length, seed, (address + " " + options).strip())
    case.read(port_k(0, 0), port_k(0, 1), port_k(0, 2), port_k(0, 4), port_k(0, 5), port_k(0, 6),
              port_k(0, 8), port_k(0, 14))
    return case, lines


@pytest.fixture(scope="module")
def received():
    case, lines = receive_case()
    return case.run(), lines


def test_receive_commits_good_frames_only(received):
    outcome, lines = received
    assert outcome.committed(0) == {lines[name] for name in ("good64", "good1522", "tagged1522", "good65")}
    assert {record.stim_line for record in outcome.of("ethin", 0)} == set(lines.values())


def test_receive_head_word(received):
    outcome, lines = received
    heads = {record.stim_line: record.head for record in outcome.of("rxcommit", 0)}
    assert heads == {lines["good64"]: 64, lines["good1522"]: 1522, lines["tagged1522"]: 1522, lines["good65"]: 65}


def test_receive_counters(received):
    outcome, _ = received
    expected = {port_k(0, 0): 4, port_k(0, 1): 0, port_k(0, 2): 64 + 1522 + 1522 + 65, port_k(0, 4): 2,
                port_k(0, 5): 3, port_k(0, 6): 2, port_k(0, 8): 0, port_k(0, 14): 4}
    assert outcome.reads == expected


def test_receive_ideal_log_passes(received):
    outcome, _ = received
    status, report = outcome.compare()
    assert status == 0, report


def test_commit_of_runt_fails(received):
    outcome, lines = received
    record = next(r for r in outcome.of("rxcommit", 0) if r.stim_line == lines["good65"])
    text = "rxcommit 0 %.3f %d %08x %04x" % (float(record.time), lines["good65"], record.stamp, record.head)
    assert text in outcome.log
    runt = text.replace(" %d " % lines["good65"], " %d " % lines["runt60"]).replace(" 0041", " 003c")
    status, report = outcome.compare(outcome.log.replace(text, text + "\n" + runt))
    assert status == 1, report


def test_missing_commit_of_good_frame_fails(received):
    outcome, lines = received
    kept = [line for line in outcome.log.splitlines()
            if not (line.startswith("rxcommit 0 ") and line.split()[3] == str(lines["good64"]))]
    assert len(kept) == len(outcome.log.splitlines()) - 1
    status, report = outcome.compare("\n".join(kept) + "\n")
    assert status == 1, report


def test_wrong_runt_count_fails(received):
    outcome, _ = received
    status, report = outcome.compare(outcome.replace(read_line(port_k(0, 5), 3), read_line(port_k(0, 5), 2)))
    assert status == 1, report


# ----------------------------------------------------------------------------
# Forwarding
# ----------------------------------------------------------------------------
TABLE_X = 0x020000000101
TABLE_Y = 0x020000000201
TABLE_FAR = 0x060000000101
BROADCAST = 0xFFFFFFFFFFFF


def forward_case():
    case = EthCase()
    case.da(0, TABLE_Y, [6, 7])
    case.da(1, TABLE_X, [5], valid=False)
    case.da(2, TABLE_X, [3])
    case.da(3, TABLE_FAR, [11])
    case.da(4, BROADCAST, [1])
    case.da(5, TABLE_X, [4])
    case.flood(0, [8, 9])
    case.flood(1, [10])
    case.enable()
    start = case.ready()
    sent = {}
    plan = [(0, "x", TABLE_X), (0, "y", TABLE_Y), (0, "far", TABLE_FAR), (0, "broadcast", BROADCAST),
            (0, "multicast", 0x01005E000001), (0, "group", 0x030000000001), (0, "unknown", 0x020000000999),
            (0, "near_x", 0x020000000100), (1, "broadcast1", BROADCAST), (1, "x1", TABLE_X)]
    for number, (port, name, address) in enumerate(plan):
        seed = 100 + number
        case.eth(port, start + 20000 * number, 100, seed, "da %012x" % address)
        sent[name] = frame_bytes(100, seed, da=address)
    case.read(port_k(0, 8), port_k(0, 14), port_k(1, 8), port_k(1, 14), port_k(0, 9), port_k(1, 9))
    return case, sent


@pytest.fixture(scope="module")
def forwarded():
    case, sent = forward_case()
    return case.run(), sent


@pytest.mark.parametrize("name, outputs", [
    ("x", {3}), ("y", {6, 7}), ("far", {11}), ("broadcast", {8, 9}), ("multicast", {8, 9}), ("group", {8, 9}),
    ("unknown", set()), ("near_x", set()), ("broadcast1", {10}), ("x1", {3}),
])
def test_destination(forwarded, name, outputs):
    outcome, sent = forwarded
    assert outcome.outputs_of(sent[name]) == outputs


def test_forwarded_bytes_unchanged(forwarded):
    outcome, sent = forwarded
    frames = outcome.frames_out(3)
    assert [data for _, data, _ in frames] == [sent["x"], sent["x1"]]
    assert all(end == "last" for _, _, end in frames)


def test_forwarding_counters(forwarded):
    outcome, _ = forwarded
    assert outcome.reads == {port_k(0, 8): 2, port_k(0, 14): 6, port_k(1, 8): 0, port_k(1, 14): 2,
                             port_k(0, 9): 0, port_k(1, 9): 0}


def test_forwarding_ideal_log_passes(forwarded):
    outcome, _ = forwarded
    status, report = outcome.compare()
    assert status == 0, report


def test_frame_on_wrong_output_fails(forwarded):
    outcome, _ = forwarded
    lines = [line for line in outcome.log.splitlines() if line.startswith("cftx 3 ")][:3]
    assert [line.split()[5] for line in lines] == ["more", "more", "last"]
    status, report = outcome.compare(outcome.log + "".join(line.replace("cftx 3 ", "cftx 2 ") + "\n"
                                                           for line in lines))
    assert status == 1, report


def test_unfinished_fragments_on_idle_output_fail(forwarded):
    # Output 2 takes no control frame in this case, so any fragment seen on it
    # is a frame that should not be there, ended or not.
    outcome, _ = forwarded
    line = next(line for line in outcome.log.splitlines() if line.startswith("cftx 3 "))
    assert line.split()[3:6] == ["first", "36", "more"]
    status, report = outcome.compare(outcome.log + line.replace("cftx 3 ", "cftx 2 ") + "\n")
    assert status == 1, report


# ----------------------------------------------------------------------------
# Residence correction
# ----------------------------------------------------------------------------
PTP_DA = 0x020000000301
PTP_PLAN = [
    ("sync", 0, None, 0x0000000000000000),
    ("delay_req", 1, 0x0064, 0x00FFFFFFFFFF8000),
    ("pdelay_req", 2, None, 0x7FFFFFFFFFFFFFFF),
    ("pdelay_resp", 3, 0x2001, 0x0000000123456789),
    ("follow_up", 8, None, 0x0000000000010000),
    ("announce", 11, 0x0005, 0x0000FFFF00000000),
]


def ptp_case():
    case = EthCase()
    case.da(0, PTP_DA, [4])
    case.link_port(5, 1)
    case.link_port(6, 1)
    case.enable()
    start = case.ready()
    sent = {}
    for number, (name, kind, tag, corr) in enumerate(PTP_PLAN):
        seed = 300 + number
        options = "da %012x" % PTP_DA + ("" if tag is None else " tag 0x%04x" % tag)
        line = case.eth(0, start + 20000 * number, 90, seed, options + " ptp %d corr 0x%016x" % (kind, corr))
        sent[name] = (line, frame_bytes(90, seed, da=PTP_DA, tag=tag, ptp=kind, corr=corr), kind, tag)
    partner = start + 20000 * len(PTP_PLAN)
    case.cfrm(1, 100, 401, "tag 0x0abc ptp 0 corr 0x00ffffffffff8000")
    case.cfrm(2, 100, 402, "ptp 9 corr 0x0000000000000005")
    sent["link_event"] = (case.fragments(5, partner, 1, [36, 36, 28]),
                          frame_bytes(100, 401, tag=0x0ABC, ptp=0, corr=0x00FFFFFFFFFF8000), 0, 0x0ABC)
    sent["link_general"] = (case.fragments(6, partner + 20000, 2, [30, 36, 34]),
                            frame_bytes(100, 402, ptp=9, corr=5), 9, None)
    case.read(out_k(4, 11), out_k(4, 12), out_k(4, 13), port_k(1, 16), port_k(1, 18), port_k(1, 20),
              port_k(1, 22), lctl(5, 0), lctl(6, 0))
    return case, sent


@pytest.fixture(scope="module")
def timed():
    case, sent = ptp_case()
    return case.run(), sent


@pytest.mark.parametrize("name", [name for name, *_ in PTP_PLAN])
def test_correction_on_link_egress(timed, name):
    outcome, sent = timed
    line, data, kind, tag = sent[name]
    commit = next(record for record in outcome.of("rxcommit", 0) if record.stim_line == line)
    found = [frame for frame in outcome.frames_out(4) if frame[1][:12] == data[:12]]
    assert len(found) == 1
    slot, out, end = found[0]
    assert end == "last"
    assert slot.denominator == 1
    if kind <= 3:
        expected = with_residence(data, int(slot) - commit.stamp, 26 if tag is not None else 22)
    else:
        expected = data
    assert out == expected
    assert zlib.crc32(out[:-4]).to_bytes(4, "little") == out[-4:]


@pytest.mark.parametrize("name", [name for name, *_ in PTP_PLAN])
def test_ptp_head_word(timed, name):
    outcome, sent = timed
    line, data, kind, tag = sent[name]
    commit = next(record for record in outcome.of("rxcommit", 0) if record.stim_line == line)
    flags = (0x800 | (0x1000 if tag is not None else 0)) if kind <= 3 else 0
    assert commit.head == 90 | flags


@pytest.mark.parametrize("name", ["link_event", "link_general"])
def test_correction_on_rgmii_egress(timed, name):
    outcome, sent = timed
    lines, data, kind, tag = sent[name]
    first = next(record for record in outcome.of("cfrx") if record.stim_line == lines[0])
    found = [record for record in outcome.of("ethtx", 1) if record.payload[:12] == data[:12]]
    assert len(found) == 1
    record = found[0]
    assert (record.preamble, record.sfd, record.count, record.er_at) == (7, 0xD5, 100, -1)
    residence = record.time - first.time
    assert residence.denominator == 1 and residence > 0
    expected = with_residence(data, int(residence), 26 if tag is not None else 22) if kind <= 3 else data
    assert record.payload == expected


def test_timing_counters(timed):
    outcome, _ = timed
    assert outcome.reads == {out_k(4, 11): 6 * 3, out_k(4, 12): 6, out_k(4, 13): 0, port_k(1, 16): 2,
                             port_k(1, 18): 200, port_k(1, 20): 0, port_k(1, 22): 1, lctl(5, 0): 1, lctl(6, 0): 1}


def test_timing_ideal_log_passes(timed):
    outcome, _ = timed
    status, report = outcome.compare()
    assert status == 0, report


def test_uncorrected_event_message_fails(timed):
    outcome, sent = timed
    _, data, _, _ = sent["link_event"]
    record = next(record for record in outcome.of("ethtx", 1) if record.payload[:12] == data[:12])
    status, report = outcome.compare(outcome.replace(record.payload.hex(), data.hex()))
    assert status == 1, report


def test_spare_counters_read_zero():
    case, _ = ptp_case()
    case.read(384 + 9, lctl(5, 9), lctl(6, 9), lctl(0, 9))
    outcome = case.run()
    assert [outcome.reads[index] for index in (384 + 9, lctl(5, 9), lctl(6, 9), lctl(0, 9))] == [0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Reassembly
# ----------------------------------------------------------------------------
def reassembly_case():
    case = EthCase()
    case.enable()
    start = case.ready()
    later = start + 200000
    sizes_1522 = [36] * 42 + [10]
    frames = {}

    def control(ident, length, seed, options=""):
        case.cfrm(ident, length, seed, options)
        frames[ident] = frame_bytes(length, seed, fcs_err="fcs_err" in options)

    # Link 0: good frames of 64 and 1522 bytes
    control(1, 64, 501)
    control(2, 1522, 502)
    case.fragments(0, start, 1, [36, 28])
    case.fragments(0, start + 10000, 2, sizes_1522, step_ns=1000)

    # Link 1: continuation without an open frame, then a good frame
    control(3, 64, 503)
    control(4, 64, 504)
    case.frag(1, start, 3, 36, 28, "next", "last")
    case.fragments(1, start + 10000, 4, [36, 28])

    # Link 2: K28.2 while a frame is open
    control(5, 64, 505)
    control(6, 64, 506)
    case.frag(2, start, 5, 0, 36, "first", "more")
    case.fragments(2, start + 10000, 6, [36, 28])

    # Link 3: K30.7
    control(7, 64, 507)
    case.fragments(3, start, 7, [36, 28], ends=["more", "abort"])

    # Link 4: FCS wrong at the sender
    control(8, 64, 508, "fcs_err")
    case.fragments(4, start, 8, [36, 28])

    # Link 5: line error that only the FCS finds
    control(9, 64, 509)
    case.frag(5, start, 9, 0, 36, "first", "more")
    case.frag(5, start + 2000, 9, 36, 28, "next", "last", "flip 3")

    # Links 6 and 7: runt and oversize with a good FCS
    control(10, 60, 510)
    control(11, 1523, 511)
    case.fragments(6, start, 10, [36, 24])
    case.fragments(7, start, 11, sizes_1522[:-1] + [11], step_ns=1000)

    # Link 8: code error, link 9: fragment of 37 bytes.  Either fragment is
    # reported as aborted, so the continuation behind it finds no open frame.
    control(12, 64, 512)
    control(13, 64, 513)
    case.frag(8, start, 12, 0, 36, "first", "more", "code_err 5")
    case.frag(8, start + 2000, 12, 36, 28, "next", "last")
    case.fragments(9, start, 13, [37, 27])

    # Link 10: alignment lost inside a frame, then a good frame
    control(14, 64, 514)
    control(15, 64, 515)
    case.frag(10, start, 14, 0, 36, "first", "more")
    case.line("event %d link_down 10 5000" % (start + 5000))
    case.fragments(10, later, 15, [36, 28])

    for link in range(11):
        case.read(*(lctl(link, k) for k in range(6)))
    case.read(port_k(0, 16), port_k(0, 18), port_k(0, 20))
    return case, frames


@pytest.fixture(scope="module")
def reassembled():
    case, frames = reassembly_case()
    return case.run(), frames


REASSEMBLY_COUNTS = {
    0: {0: 2}, 1: {0: 1, 4: 1}, 2: {0: 1, 4: 1}, 3: {3: 1}, 4: {1: 1}, 5: {1: 1}, 6: {2: 1}, 7: {2: 1},
    8: {3: 1, 4: 1}, 9: {3: 1, 4: 1}, 10: {0: 1, 3: 1},
}


@pytest.mark.parametrize("link", sorted(REASSEMBLY_COUNTS))
def test_reassembly_counters(reassembled, link):
    outcome, _ = reassembled
    got = {k: outcome.reads[lctl(link, k)] for k in range(6)}
    assert got == {k: REASSEMBLY_COUNTS[link].get(k, 0) for k in range(6)}


def test_reassembled_frames_sent(reassembled):
    outcome, frames = reassembled
    sent = [record.payload for record in outcome.of("ethtx", 0)]
    assert sorted(sent) == sorted(frames[ident] for ident in (1, 2, 4, 6, 15))
    assert outcome.of("ethtx", 1) == []
    assert all((record.preamble, record.sfd, record.er_at) == (7, 0xD5, -1) for record in outcome.of("ethtx", 0))


def test_link_order_kept(reassembled):
    outcome, frames = reassembled
    sent = [record.payload for record in outcome.of("ethtx", 0)]
    assert sent.index(frames[1]) < sent.index(frames[2])


def test_transmit_counters(reassembled):
    outcome, _ = reassembled
    assert (outcome.reads[port_k(0, 16)], outcome.reads[port_k(0, 18)], outcome.reads[port_k(0, 20)]) == \
        (5, 64 * 4 + 1522, 0)


def test_transmit_gap(reassembled):
    outcome, _ = reassembled
    records = outcome.of("ethtx", 0)
    for before, after in zip(records, records[1:]):
        # SFD to SFD: the frame, at least 12 idle bytes and the next preamble
        assert after.time - before.time >= 8 * (before.count + 12 + 7 + 1)


def test_reassembly_ideal_log_passes(reassembled):
    outcome, _ = reassembled
    status, report = outcome.compare()
    assert status == 0, report


def test_dropped_frame_sent_fails(reassembled):
    outcome, frames = reassembled
    status, report = outcome.compare(outcome.replace(frames[4].hex(), frames[3].hex()))
    assert status == 1, report


# ----------------------------------------------------------------------------
# Control-frame queue errors and end symbols
# ----------------------------------------------------------------------------
QUEUE_DA = {4: 0x020000000404, 5: 0x020000000405, 6: 0x020000000406}


def inject(bit, target, unit, header=False):
    return (1 << 31) | (target << 16) | (unit << 12) | (int(header) << 8) | bit


def queue_error_case():
    case = EthCase()
    for entry, output in enumerate(sorted(QUEUE_DA)):
        case.da(entry, QUEUE_DA[output], [output])
    case.enable()
    sent = {}
    for name, output, bit, header in [("data", 4, 3, False), ("parity", 5, 16, False), ("header", 6, 2, True)]:
        case.write(0x000E, inject(bit, 2, output, header))
        at = case.ready()
        seed = 600 + output
        case.eth(0, at, 100, seed, "da %012x" % QUEUE_DA[output])
        sent[name] = frame_bytes(100, seed, da=QUEUE_DA[output])
        case.host_ns = at + 30000
    at = case.ready()
    for output in (4, 6):
        seed = 700 + output
        case.eth(0, at + 10000 * output, 100, seed, "da %012x" % QUEUE_DA[output])
        sent["after%d" % output] = frame_bytes(100, seed, da=QUEUE_DA[output])
    case.read(*(out_k(output, k) for output in (4, 5, 6) for k in (11, 12, 13, 14, 15)))
    return case, sent


@pytest.fixture(scope="module")
def queue_errors():
    case, sent = queue_error_case()
    return case.run(), sent


def test_queue_data_error_ends_with_abort(queue_errors):
    outcome, sent = queue_errors
    frames = outcome.frames_out(4)
    damaged = bytearray(sent["data"])
    damaged[0] ^= 0x08
    assert frames[0][1:] == (bytes(damaged), "abort")
    assert [record.end_kind for record in outcome.of("cftx", 4)][:3] == ["more", "more", "abort"]
    assert frames[1][1:] == (sent["after4"], "last")


def test_queue_parity_bit_only_is_marked(queue_errors):
    # Specification 14.6: a word read with bad parity marks its frame
    outcome, sent = queue_errors
    assert [frame[1:] for frame in outcome.frames_out(5)] == [(sent["parity"], "abort")]


def test_queue_header_error_flushes(queue_errors):
    outcome, sent = queue_errors
    assert [frame[1:] for frame in outcome.frames_out(6)] == [(sent["after6"], "last")]


def test_queue_error_counters(queue_errors):
    outcome, _ = queue_errors
    got = {(output, k): outcome.reads[out_k(output, k)] for output in (4, 5, 6) for k in (11, 12, 13, 14, 15)}
    assert got == {(4, 11): 6, (4, 12): 1, (4, 13): 1, (4, 14): 0, (4, 15): 0,
                   (5, 11): 3, (5, 12): 0, (5, 13): 1, (5, 14): 0, (5, 15): 0,
                   (6, 11): 3, (6, 12): 1, (6, 13): 0, (6, 14): 0, (6, 15): 1}


def test_queue_error_ideal_log_passes(queue_errors):
    outcome, _ = queue_errors
    status, report = outcome.compare()
    assert status == 0, report


def test_abort_sent_as_last_fails(queue_errors):
    outcome, _ = queue_errors
    line = [line for line in outcome.log.splitlines() if line.startswith("cftx 4 ")][2]
    assert " abort " in line
    status, report = outcome.compare(outcome.replace(line, line.replace(" abort ", " last ")))
    assert status == 1, report


# ----------------------------------------------------------------------------
# Queue admission
# ----------------------------------------------------------------------------
ADMIT_DA = 0x020000000504
IQ_FRAME_NS = 20 * (2048 + 15)


def admission_case():
    # Back-to-back IQ frames of 2048 bytes hold output 4 with no room for a
    # fragment, so the queue only fills while the Ethernet frames arrive.
    case = EthCase()
    case.write(0x1000 + 0x200 * 0 + 1, 0x1000 | (1 << 4))
    case.write(0x0200 + 16 * 4, 0x001)
    case.da(0, ADMIT_DA, [4])
    case.enable()
    start = case.ready() + 20000
    for number in range(4):
        case.line("frame 0 %d path 1 len 2048 seed %d" % (start - 20000 + IQ_FRAME_NS * number, number + 1))
    sent = {}
    plan = [("a", 1522), ("b", 1522), ("c", 64), ("d", 444), ("e", 64)]
    for number, (name, length) in enumerate(plan):
        seed = 800 + number
        case.eth(0, start, length, seed, "da %012x" % ADMIT_DA)
        sent[name] = frame_bytes(length, seed, da=ADMIT_DA)
    case.read(out_k(4, 12), out_k(4, 14), port_k(0, 9), port_k(0, 14), port_k(0, 0))
    return case, sent


@pytest.fixture(scope="module")
def admitted():
    case, sent = admission_case()
    return case.run(), sent


def test_queue_words(admitted):
    # 764 + 35 + 225 = 1024 words fill the queue exactly, and 764 + 764 or
    # 1024 + 35 do not fit.
    assert 3 + 1522 // 2 + 3 + 32 + 3 + 222 == 1024


def test_queue_admission(admitted):
    outcome, sent = admitted
    assert [frame[1:] for frame in outcome.frames_out(4)] == [(sent[name], "last") for name in "acd"]


def test_queue_admission_counters(admitted):
    outcome, _ = admitted
    assert outcome.reads == {out_k(4, 12): 3, out_k(4, 14): 2, port_k(0, 9): 2, port_k(0, 14): 3,
                             port_k(0, 0): 5}


def test_queue_admission_waits_for_iq(admitted):
    outcome, _ = admitted
    first = outcome.frames_out(4)[0][0]
    iq = [record.time for record in outcome.of("tx") if record.link == 4]
    assert len(iq) == 4
    assert first >= iq[-1] + IQ_FRAME_NS


def test_queue_admission_ideal_log_passes(admitted):
    outcome, _ = admitted
    status, report = outcome.compare()
    assert status == 0, report


def test_frame_that_fits_exactly_must_not_drop(admitted):
    outcome, _ = admitted
    kept = []
    group = -1
    for line in outcome.log.splitlines():
        if line.startswith("cftx 4 "):
            group += line.split()[3] == "first"
            if group == 2:
                continue
        kept.append(line)
    assert len(outcome.log.splitlines()) - len(kept) == 13
    text = "\n".join(kept) + "\n"
    for index, old, new in [(out_k(4, 12), 3, 2), (out_k(4, 14), 2, 3), (port_k(0, 9), 2, 3),
                            (port_k(0, 14), 3, 2)]:
        text = text.replace(read_line(index, old), read_line(index, new))
    status, report = outcome.compare(text)
    assert status == 1, report


def admit_records(outcome):
    return [record for record in outcome.of("qadmit") if record.link == 4]


def admit_line(record, free=None, admitted=None, time=None):
    return "qadmit %d %.3f %d %08x %d %d" % (record.link, record.time if time is None else time, record.port,
                                             record.stamp, record.free if free is None else free,
                                             record.admitted if admitted is None else admitted)


def test_admission_records(admitted):
    # a takes 764 of the 1024 words, b (764) and e (35) find 260 and 0 free
    outcome, _ = admitted
    records = admit_records(outcome)
    assert [(record.free, record.admitted) for record in records] == \
        [(1024, True), (260, False), (260, True), (225, True), (0, False)]


def test_wrong_admission_bit_fails(admitted):
    outcome, _ = admitted
    record = admit_records(outcome)[4]
    status, report = outcome.compare(outcome.replace(admit_line(record), admit_line(record, admitted=1)))
    assert status == 1 and "queue admission rule" in report, report


def test_free_count_outside_fill_bounds_fails(admitted):
    # 200 words still leave b out, so only the fill bounds can catch it
    outcome, _ = admitted
    record = admit_records(outcome)[1]
    status, report = outcome.compare(outcome.replace(admit_line(record), admit_line(record, free=200)))
    assert status == 1 and "queue free count" in report and "admission rule" not in report, report


def test_missing_admission_record_fails(admitted):
    outcome, _ = admitted
    record = admit_records(outcome)[0]
    status, report = outcome.compare(outcome.replace(admit_line(record) + "\n", ""))
    assert status == 1 and "qadmit" in report, report


def test_admission_of_unknown_frame_fails(admitted):
    outcome, _ = admitted
    record = admit_records(outcome)[0]
    stray = admit_line(record).replace("%08x" % record.stamp, "%08x" % (record.stamp ^ 1))
    status, report = outcome.compare(outcome.log + stray + "\n")
    assert status == 1 and "a committed frame of port 0" in report, report


def test_late_copy_start_fails(admitted):
    outcome, _ = admitted
    record = admit_records(outcome)[2]
    late = admit_line(record, time=record.time + 4000)
    status, report = outcome.compare(outcome.replace(admit_line(record), late))
    assert status == 1 and "copy start" in report, report


def test_frame_that_cannot_fit_must_not_be_sent(admitted):
    outcome, sent = admitted
    last = outcome.of("cftx", 4)[-1]
    slot = int(last.time) + 20 * (last.count + 3)
    extra = "cftx 4 %d first 36 more %s\ncftx 4 %d next 28 last %s\n" % (
        slot, sent["e"][:36].hex(), slot + 780, sent["e"][36:].hex())
    text = outcome.log + extra
    for index, old, new in [(out_k(4, 12), 3, 4), (out_k(4, 14), 2, 1), (port_k(0, 9), 2, 1),
                            (port_k(0, 14), 3, 4)]:
        text = text.replace(read_line(index, old), read_line(index, new))
    status, report = outcome.compare(text)
    assert status == 1, report


# ----------------------------------------------------------------------------
# Side reset under control frames
# ----------------------------------------------------------------------------
HELD_DA = 0x020000000702


HELD_FRAMES = [(0, 1000), (30000, 1000), (60000, 1000), (130000, 1000)]


def held_case(frames=HELD_FRAMES):
    # Frames of 1000 bytes take 22 us on the line. The left side reset lands
    # in the third, and the fourth comes after the sink decodes again.
    case = EthCase()
    case.da(0, HELD_DA, [2])
    case.enable()
    start = case.ready()
    for number, (delay, length) in enumerate(frames):
        case.eth(0, start + delay, length, 900 + number, "da %012x" % HELD_DA)
    case.line("event %d reset side left" % (start + 75000))
    return case


@pytest.fixture(scope="module")
def held():
    return held_case().run()


@pytest.fixture(scope="module")
def followed():
    # The 500-byte frame starts while the sink is held, after the third has
    # ended unseen, so the sink sees only its later fragments.
    return held_case(HELD_FRAMES[:3] + [(122000, 500)] + HELD_FRAMES[3:]).run()


def held_lines(outcome, output, low, high):
    return [line for line in outcome.log.splitlines()
            if line.startswith("cftx %d " % output) and low < float(line.split()[2]) < high]


def test_held_sink_loses_fragments(held):
    off = [record.time for record in held.of("decode", 2) if not record.decoding]
    assert len(off) == 1
    assert [end for _, _, end in held.frames_out(2)] == ["last", "last", None, "last"]


def test_held_ideal_log_passes(held):
    status, report = held.compare()
    assert status == 0, report
    assert "fragment record inside or after" not in report and "cut, broken" not in report, report


def test_fragment_lost_outside_held_window_fails(held):
    off, on = [record.time for record in held.of("decode", 2) if record.time > 0]
    for line in (held_lines(held, 2, off - 5000, off - 2000)[0], held_lines(held, 2, on, on + 100000)[1]):
        status, report = held.compare(held.replace(line + "\n", ""))
        assert status == 1, report


def test_frame_started_while_held(followed):
    on = max(record.time for record in followed.of("decode", 2))
    seen = held_lines(followed, 2, on, on + 12000)
    assert seen and all(" next " in line for line in seen)
    assert seen[-1].split()[5] == "last"


def test_followed_ideal_log_passes(followed):
    status, report = followed.compare()
    assert status == 0, report
    assert "started unseen" not in report and "fragment record inside or after" not in report, report


def test_frame_started_while_held_with_wrong_byte_fails(followed):
    on = max(record.time for record in followed.of("decode", 2))
    line = held_lines(followed, 2, on, on + 12000)[-1]
    status, report = followed.compare(followed.replace(line + "\n", line[:-1] + "%x\n" % (int(line[-1], 16) ^ 1)))
    assert status == 1 and "fragment bytes" in report, report


def test_frame_started_while_held_missing_fragment_fails(followed):
    on = max(record.time for record in followed.of("decode", 2))
    line = held_lines(followed, 2, on, on + 12000)[2]
    status, report = followed.compare(followed.replace(line + "\n", ""))
    assert status == 1, report


# ----------------------------------------------------------------------------
# Fragment rule between IQ frames
# ----------------------------------------------------------------------------
RULE_DA = 0x020000000604
IQ_GAPS = [3, 4, 5, 6, 9, 17, 38, 39, 40, 41, 42, 60, 7, 8]


def rule_case():
    case = EthCase()
    case.write(0x1000 + 1, 0x1000 | (1 << 4))
    case.write(0x0200 + 16 * 4, 0x001)
    case.da(0, RULE_DA, [4])
    case.enable()
    start = case.ready()
    at = start
    for number in range(60):
        case.line("frame 0 %d path 1 len 256 seed %d" % (at, number + 1))
        at += 20 * (256 + 15 + IQ_GAPS[number % len(IQ_GAPS)])
    lengths = [200, 64, 333, 90, 150, 1000]
    for number, length in enumerate(lengths):
        case.eth(0, start + 10000 + 3000 * number, length, 900 + number, "da %012x" % RULE_DA)
    case.read(out_k(4, 11), out_k(4, 12))
    return case, lengths


@pytest.fixture(scope="module")
def ruled():
    case, lengths = rule_case()
    return case.run(), lengths


def test_rule_case_keeps_iq_on_time(ruled):
    outcome, _ = ruled
    departures = [record.time for record in outcome.of("tx") if record.link == 4]
    assert len(departures) == 60


def test_fragment_lengths_follow_rule(ruled):
    outcome, lengths = ruled
    releases = sorted(record.time for record in outcome.of("tx") if record.link == 4)
    remaining = None
    sizes = iter(lengths)
    checked = 0
    for record in outcome.of("cftx", 4):
        if record.start_kind == "first":
            remaining = next(sizes)
        following = next((release for release in releases if release >= record.time), None)
        distance = None if following is None else following - record.time
        assert record.count == rule(distance, remaining), (record.time, following, remaining)
        assert record.end_kind == ("last" if record.count == remaining else "more")
        remaining -= record.count
        checked += distance is not None and distance < 780
    assert remaining == 0
    assert checked >= 5


def test_fragments_start_at_first_allowed_slot(ruled):
    outcome, _ = ruled
    busy = [(record.time, record.time + 20 * (256 + 15)) for record in outcome.of("tx") if record.link == 4]
    releases = [start for start, _ in busy]
    records = outcome.of("cftx", 4)
    for before, after in zip(records, records[1:]):
        if after.start_kind == "first":
            continue
        slot = before.time + 20 * (before.count + 3)
        while True:
            inside = any(start <= slot < stop for start, stop in busy)
            following = next((release for release in releases if release >= slot), None)
            if not inside and (following is None or following - slot >= 80):
                break
            slot += 20
        assert after.time == slot


def test_rule_counters(ruled):
    outcome, lengths = ruled
    assert outcome.reads == {out_k(4, 11): len(outcome.of("cftx", 4)), out_k(4, 12): len(lengths)}


def test_rule_ideal_log_passes(ruled):
    outcome, _ = ruled
    status, report = outcome.compare()
    assert status == 0, report


def test_short_fragment_fails(forwarded):
    # 35 bytes where 36 fit on a free line
    outcome, _ = forwarded
    lines = [line for line in outcome.log.splitlines() if line.startswith("cftx 3 ")][:3]
    words = [line.split() for line in lines]
    data = bytes.fromhex("".join(word[6] for word in words))
    start = int(float(words[0][2]))
    new = ["cftx 3 %d first 35 more %s" % (start, data[:35].hex()),
           "cftx 3 %d next 36 more %s" % (start + 760, data[35:71].hex()),
           "cftx 3 %d next 29 last %s" % (start + 1540, data[71:].hex())]
    text = outcome.log
    for old, replacement in zip(lines, new):
        text = text.replace(old, replacement)
    status, report = outcome.compare(text)
    assert status == 1, report
    assert "length" in report


# ----------------------------------------------------------------------------
# Receive FIFO, reassembly buffer and transmit FIFO errors
# ----------------------------------------------------------------------------
RAM_DA = 0x020000000702


def ram_error_case():
    # Every data injection lands in data word 0 (DA bytes 0 and 1).  The receive
    # FIFO case uses a broadcast frame and bit 11 (byte 1), so the damaged frame
    # still has a destination and reaches the forwarder's FCS check.
    case = EthCase()
    case.da(0, RAM_DA, [2])
    case.flood(0, [2])
    case.link_port(7, 0)
    case.link_port(8, 1)
    case.enable()
    sent = {}

    def armed(value):
        case.write(0x000E, value)
        at = case.ready()
        case.host_ns = at + 40000
        return at

    at = armed(inject(11, 4, 0))
    case.eth(0, at, 100, 1001, "da ffffffffffff")

    at = armed(inject(3, 3, 7))
    case.cfrm(1, 100, 1002)
    case.fragments(7, at, 1, [36, 36, 28])
    sent["reassembly"] = frame_bytes(100, 1002)

    at = armed(inject(3, 5, 1))
    case.cfrm(2, 100, 1003, "ptp 1 corr 0x0000000000000010")
    sent["tx_fifo_lines"] = case.fragments(8, at, 2, [36, 36, 28])
    sent["tx_fifo"] = frame_bytes(100, 1003, ptp=1, corr=0x10)

    at = armed(inject(0, 4, 1, header=True))
    case.eth(1, at, 100, 1004, "da %012x" % RAM_DA)

    at = case.ready()
    case.eth(0, at, 100, 1005, "da %012x" % RAM_DA)
    case.eth(1, at, 100, 1006, "da %012x" % RAM_DA)
    case.cfrm(3, 100, 1007)
    case.fragments(7, at, 3, [36, 36, 28])
    sent["after"] = [frame_bytes(100, seed, da=RAM_DA) for seed in (1005, 1006)]
    sent["after_link"] = frame_bytes(100, 1007)
    case.read(port_k(0, 11), port_k(0, 13), port_k(0, 14), port_k(1, 10), port_k(1, 14), port_k(1, 20),
              port_k(1, 23), port_k(1, 16), lctl(7, 0), lctl(7, 7), lctl(7, 8), port_k(0, 16))
    return case, sent


@pytest.fixture(scope="module")
def ram_errors():
    case, sent = ram_error_case()
    return case.run(), sent


def test_receive_fifo_errors_drop(ram_errors):
    outcome, sent = ram_errors
    assert [frame[1:] for frame in outcome.frames_out(2)] == [(data, "last") for data in sent["after"]]
    assert len(outcome.committed(0)) == 2


def test_reassembly_error_dropped_at_copy(ram_errors):
    outcome, sent = ram_errors
    assert [record.payload for record in outcome.of("ethtx", 0)] == [sent["after_link"]]


def test_transmit_fifo_error_sent_with_tx_er(ram_errors):
    outcome, sent = ram_errors
    records = outcome.of("ethtx", 1)
    assert len(records) == 1
    record = records[0]
    first = next(r for r in outcome.of("cfrx") if r.stim_line == sent["tx_fifo_lines"][0])
    residence = int(record.time - first.time)
    damaged = bytearray(sent["tx_fifo"])
    damaged[0] ^= 0x08
    body = bytearray(damaged[:-4])
    body[22:30] = (0x10 + (residence << 16)).to_bytes(8, "big")
    term = zlib.crc32(bytes(body)) ^ zlib.crc32(bytes(damaged[:-4]))
    expected = bytes(body) + (int.from_bytes(damaged[-4:], "little") ^ term).to_bytes(4, "little")
    assert record.payload == expected
    assert zlib.crc32(record.payload[:-4]).to_bytes(4, "little") != record.payload[-4:]
    assert (record.preamble, record.sfd, record.er_at) == (7, 0xD5, 7 + 100)


def test_ram_error_counters(ram_errors):
    outcome, _ = ram_errors
    got = dict(outcome.reads)
    got.pop(port_k(0, 13))
    assert got == {port_k(0, 11): 1, port_k(0, 14): 1, port_k(1, 10): 1, port_k(1, 14): 1, port_k(1, 20): 1,
                   port_k(1, 23): 1, port_k(1, 16): 1, lctl(7, 0): 2, lctl(7, 7): 1, lctl(7, 8): 1,
                   port_k(0, 16): 1}


def test_receive_fifo_parity_count_accepted(ram_errors):
    outcome, _ = ram_errors
    value = outcome.reads[port_k(0, 13)]
    status, report = outcome.compare(outcome.replace(read_line(port_k(0, 13), value), read_line(port_k(0, 13), 1)))
    assert status == 0, report


def test_receive_fifo_parity_counted(ram_errors):
    outcome, _ = ram_errors
    assert outcome.reads[port_k(0, 13)] == 1
    status, report = outcome.compare(outcome.replace(read_line(port_k(0, 13), 1), read_line(port_k(0, 13), 0)))
    assert status == 1, report


def test_ram_error_ideal_log_passes(ram_errors):
    outcome, _ = ram_errors
    status, report = outcome.compare()
    assert status == 0, report


# ----------------------------------------------------------------------------
# Receive FIFO errors in the destination address
# ----------------------------------------------------------------------------
DOUBLE = 1 << 7


def address_error_case():
    # Bit 5 leaves a unicast address that no entry holds, bit 0 makes it a
    # group address with an empty flood mask, and bit 16 is a parity bit on a
    # frame whose intact address has no entry. Each is a parity error only.
    # Bits 4 and 5 together pass the byte's parity, so that frame has no
    # destination and nothing else.
    case = EthCase()
    case.da(0, RAM_DA, [2])
    case.enable()
    for value, address, seed in ((inject(5, 4, 0), RAM_DA, 1101), (inject(0, 4, 0), RAM_DA, 1102),
                                 (inject(16, 4, 0), 0x020000000999, 1103),
                                 (inject(4, 4, 0) | DOUBLE, RAM_DA, 1105)):
        case.write(0x000E, value)
        at = case.ready()
        case.host_ns = at + 40000
        case.eth(0, at, 100, seed, "da %012x" % address)
    at = case.ready()
    case.eth(0, at, 100, 1104, "da %012x" % RAM_DA)
    case.read(port_k(0, 8), port_k(0, 9), port_k(0, 11), port_k(0, 13), port_k(0, 14))
    return case, frame_bytes(100, 1104, da=RAM_DA)


@pytest.fixture(scope="module")
def address_errors():
    case, clean = address_error_case()
    return case.run(), clean


def test_address_parity_error_counted_as_parity(address_errors):
    outcome, clean = address_errors
    assert outcome.reads == {port_k(0, 8): 1, port_k(0, 9): 0, port_k(0, 11): 3, port_k(0, 13): 3,
                             port_k(0, 14): 1}
    assert [frame[1:] for frame in outcome.frames_out(2)] == [(clean, "last")]


def test_address_parity_error_as_no_destination_fails(address_errors):
    outcome, _ = address_errors
    text = outcome.replace(read_line(port_k(0, 8), 1), read_line(port_k(0, 8), 4))
    status, report = outcome.compare(text.replace(read_line(port_k(0, 11), 3), read_line(port_k(0, 11), 0)))
    assert status == 1, report


def test_address_error_ideal_log_passes(address_errors):
    outcome, _ = address_errors
    status, report = outcome.compare()
    assert status == 0, report


# ----------------------------------------------------------------------------
# Transmit and receive records that must fail
# ----------------------------------------------------------------------------
def ethtx_line(record):
    return "ethtx %d %s %d %02x %d %d %s" % (record.port, "%.3f" % float(record.time), record.preamble, record.sfd,
                                             record.count, record.er_at, record.payload.hex())


@pytest.mark.parametrize("field, value", [(3, "6"), (3, "8"), (4, "d4"), (6, "50"), (6, "107")])
def test_transmit_framing_fault_fails(reassembled, field, value):
    outcome, _ = reassembled
    line = ethtx_line(outcome.of("ethtx", 0)[0])
    words = line.split()
    words[field] = value
    status, report = outcome.compare(outcome.replace(line, " ".join(words)))
    assert status == 1, report


def test_transmit_gap_below_12_bytes_fails(reassembled):
    outcome, _ = reassembled
    records = outcome.of("ethtx", 0)
    before, after = records[0], records[1]
    squeezed = before.time + 8 * (before.count + 11 + 8)
    assert squeezed < after.time
    line = ethtx_line(after)
    moved = line.replace(" %.3f " % float(after.time), " %.3f " % float(squeezed))
    status, report = outcome.compare(outcome.replace(line, moved))
    assert status == 1, report


@pytest.mark.parametrize("shift", [-64, 64])
def test_ingress_stamp_far_off_fails(received, shift):
    outcome, lines = received
    record = outcome.of("rxcommit", 0)[0]
    old = "%08x %04x" % (record.stamp, record.head)
    new = "%08x %04x" % (record.stamp + shift, record.head)
    status, report = outcome.compare(outcome.replace(old, new))
    assert status == 1, report


def test_wrong_head_word_fails(received):
    outcome, _ = received
    record = outcome.of("rxcommit", 0)[0]
    old = "%08x %04x" % (record.stamp, record.head)
    new = "%08x %04x" % (record.stamp, record.head | 0x800)
    status, report = outcome.compare(outcome.replace(old, new))
    assert status == 1, report
