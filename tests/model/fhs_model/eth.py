# ----------------------------------------------------------------------------
# eth.py  Checks of the Ethernet ports and control traffic
# ----------------------------------------------------------------------------
"""Check a testbench log's Ethernet and control-frame records.

check(stimulus, log, model) runs after the IQ prediction (model is the
model.Model that made it) and returns an EthResult.  The checks follow the
frame through the slice:

  * RGMII receive: each eth line's ethin record, its class (good, FCS or
    RX_ER, runt, oversize), and for good frames the rxcommit probe with its
    head word, ingress stamp window and crossing time,
  * forwarding: destination mask from the DA table and flood mask, and on
    every target output either an exact delivery or a counted drop, taken
    or left out by the queue's fill wherever its bounds decide it,
  * fragments on every output: the fragment rule to the slot, the first
    fragment no earlier than the frame can be ready and no later than the
    first free slot once it surely is, the bytes with the correction field
    and incremental FCS for the egress slot,
  * control frames from link partners: reassembly (sequence, FCS, length,
    abort, link loss), the port each one goes to, the transmitted bytes with
    the correction for the SFD pin time, the order per link, the round-robin
    order between links and the inter-frame gap,
  * RAM injections into the four new buffers,
  * counters read at the end, from the outcomes seen.

Exact checks need no window.  Accounting checks allow an outcome only when
the model shows it is possible (a drop needs a buffer that can be full), and
every frame offered must end delivered intact or in one drop counter.
"""

from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil, floor
from typing import Optional

from . import constants as c
from .ethframe import corrected, correction_offset, damage, fcs_good, head_of, identity, inject_bits, ptp_flags
from .ethline import LineSchedule, fragment_span, slot_at_or_after, snap
from .model import Ambiguous, Register, inject_start_ps, signed32
from .stim import CORE_RESETS

ASSUMPTIONS = (
    "a frame with an FCS error or RX_ER and a length fault counts in one of the two counters, either",
    "port counter 14 counts a frame that at least one queue took",
    "link-control counter 0 counts every frame reassembled good, also one dropped later at the copy",
    "a continuation fragment without an open frame counts one out-of-sequence event and is discarded",
    "the residence time is added to the correctionField as an unsigned 32-bit value",
    "a frame cut on the transmit pins by CTRL.mac_reset is lost, the transmit FIFO keeps the frames behind it",
)

TIME_TOLERANCE_NS = Fraction(1, 1000) + c.DEPARTURE_TOLERANCE_NS
LINK_DRAIN_NS = 250000
SEARCH_AHEAD = 256
MAX_COPY_NS = (c.FRAME_HEAD_WORDS + ceil(c.ETH_MAX / 2)) * c.FWD_WORD_NS + c.FWD_COMMIT_NS
RX_INJECT_EXTRA_NS = 32             # arm crossing into rxc
RX_FLUSH_SPAN_NS = 200000           # a receive FIFO flush follows its cause within this
FWD_PREFETCH_WORDS = 16             # header, read queue and address words ahead of the copy
LINK_REALIGN_NS = 400000            # a disturbed link may miss fragments this long
TX_DOWN_LATE_NS = 32                # a side reset's landing to its sclk reset, two core_clk cycles
SINK_DECODE_LAG_NS = 30             # a sink decodes a symbol at the first edge after its last bit, 5 bits late at most
FWD_FREE_AHEAD_NS = 48              # the grant compares the free count of three cycles before the copy starts

# Transmit arbiter and FIFO timing, from the copy end that the checks use
# (first word plus 16 ns a word, header words included, one cycle after the
# commit). A busy arbiter starts its next copy ARB_TURN_NS after that end, in
# the three header writes, five HOLD cycles and PICK, LOAD and WAIT, and a link
# whose frame was just copied shows its next head within those cycles. The
# first preamble byte of a frame that finds the transmitter idle follows the
# end by at least TX_FIRST_START_NS (header writes, pointer sync, three header
# reads at one every other mac_tx_clk cycle, start) and by at most
# TX_IDLE_START_NS, the worst phase of the commit pointer's round trip.
ARB_TURN_NS       = 160
TX_FIRST_START_NS = 128
TX_IDLE_START_NS  = 232


def words_of(length):
    """Buffer words of a frame: three header words and two bytes a word."""
    return c.FRAME_HEAD_WORDS + ceil(length / 2)


def text(time):
    time = Fraction(time)
    return str(time.numerator) if time.denominator == 1 else "%.3f" % float(time)


def preamble_only(record):
    """A burst cut before its first frame byte: preamble bytes, perhaps the SFD, nothing after."""
    return record.count == 0 and (record.sfd != c.SFD_BYTE or record.preamble == c.PREAMBLE_BYTES)


def wire_begin(record):
    """First preamble byte of an ethtx record; a burst without its SFD is timed from there."""
    if record.count == 0 and record.sfd != c.SFD_BYTE:
        return record.time
    return record.time - c.RGMII_BYTE_NS * record.preamble


def wire_end(record):
    """End of the last byte of an ethtx record."""
    if record.count == 0 and record.sfd != c.SFD_BYTE:
        return record.time + c.RGMII_BYTE_NS * record.preamble
    return record.time + c.RGMII_BYTE_NS * (record.count + 1)


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
@dataclass
class Counter:
    """Predicted value of one counter: exact part and possible extra."""
    low: int = 0
    extra: int = 0

    def add(self, amount=1, certain=True):
        if certain:
            self.low += amount
        else:
            self.extra += amount


@dataclass
class EthResult:
    passed: int = 0
    failures: list = field(default_factory=list)        # (where, frame, field, expected, got)
    counters: list = field(default_factory=list)        # per segment {index: Counter}
    groups: list = field(default_factory=list)          # per segment [(name, indices, total)]
    records: list = field(default_factory=list)         # summary lines
    unchecked: int = 0
    skipped: dict = field(default_factory=dict)         # kind of undecided check -> count

    def skip(self, kind):
        self.unchecked += 1
        self.skipped[kind] = self.skipped.get(kind, 0) + 1

    def fail(self, where, frame, field_name, expected, got):
        self.failures.append((where, frame, field_name, str(expected), str(got)))

    def check(self, good, where, frame, field_name, expected, got):
        if good:
            self.passed += 1
        else:
            self.fail(where, frame, field_name, expected, got)
        return good


# ----------------------------------------------------------------------------
# Frame state
# ----------------------------------------------------------------------------
@dataclass
class RxFrame:
    """One eth line and what became of it."""
    spec: object
    data: bytes
    segment: Optional[object] = None
    sfd: Optional[Fraction] = None          # local ns, from ethin
    classes: set = field(default_factory=set)
    live: bool = True                       # False: around a reset or the run end, nothing checked
    commit: Optional[object] = None         # rxcommit record
    stamp: Optional[int] = None
    mask: Optional[int] = None              # destination outputs, None before the decision
    mask_certain: bool = True
    no_destination: bool = False
    flushed_maybe: bool = False
    damaged: Optional[str] = None           # injection outcome in the receive FIFO
    damaged_mask: Optional[int] = None      # destination of the damaged bytes
    done_hi: Fraction = Fraction(0)         # visible in its queues at the latest
    done_anchor: Fraction = Fraction(0)     # done_hi, or the first fragment seen if earlier
    delivered: dict = field(default_factory=dict)       # output -> assembled frame
    dropped: dict = field(default_factory=dict)         # output -> None
    damaged_queue: dict = field(default_factory=dict)   # output -> (bytes, sent with K30.7)
    flushed_queue: set = field(default_factory=set)     # outputs whose queue flush may take it
    start_lo: Fraction = Fraction(0)        # forwarder start window, the queue admission instant
    start_hi: Fraction = Fraction(0)
    admission: dict = field(default_factory=dict)       # output -> 'admit', 'drop' or None
    key: Optional[tuple] = None

    @property
    def label(self):
        return "stim:%d" % self.spec.line

    @property
    def end(self):
        return self.sfd + c.RGMII_BYTE_NS * len(self.data)


@dataclass
class Assembled:
    """A control frame as seen in fragments on one output."""
    output: int
    records: list
    data: bytes = b""
    end_kind: str = "last"
    frame: Optional[object] = None
    prefix: Optional[int] = None            # bytes seen before the sink was first held
    hidden: list = field(default_factory=list)          # (slot, count) of fragments lost while it was held
    end_at: Optional[Fraction] = None       # line free after the last fragment, seen or not
    start: Optional[Fraction] = None        # slot of a first fragment lost while the sink was held

    @property
    def first_slot(self):
        return self.start if self.start is not None else self.records[0][1]

    @property
    def free_at(self):
        if self.end_at is not None:
            return self.end_at
        slot, count = self.records[-1][1], self.records[-1][0].count
        return slot + fragment_span(count)

    def fragments(self):
        """(slot, count) of every fragment, those lost while the sink was held included."""
        return sorted([(slot, record.count) for record, slot in self.records] + self.hidden)


@dataclass
class LinkFrame:
    """A control frame reassembled from a link partner's fragments."""
    link: int
    ident: int
    data: bytes
    fragments: list                         # FragmentSpec
    segment: object
    stamp: int                              # T_rx of the first fragment start
    first: Fraction
    end: Fraction                           # end symbol pin time of the last fragment
    status: set                             # 'good', 'fcs', 'length', 'aborted'
    live: bool = True
    port: Optional[int] = None
    port_certain: bool = True
    damaged_tx: Optional[tuple] = None      # (bytes, parity error) after a transmit FIFO error
    lost: Optional[str] = None              # 'flush' or 'fcs' after a reassembly buffer error
    sent: Optional[object] = None           # ethtx record
    cut: Optional[str] = None               # the mac_tx_clk reset that cut it on the pins
    key: Optional[tuple] = None

    @property
    def label(self):
        return "stim:%d" % self.fragments[0].line


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
class Settings:
    """Registers of the MAC release per segment, each write with its landing window."""

    def __init__(self, model):
        self.model = model
        self.per_segment = {}
        for segment in model.segments:
            self.per_segment[segment.index] = {
                "eth_ctrl": [Register(0) for _ in range(c.PORTS)],
                "flood": [Register(0) for _ in range(c.PORTS)],
                "da_lo": [Register(0) for _ in range(c.DA_ENTRIES)],
                "da_hi": [Register(0) for _ in range(c.DA_ENTRIES)],
                "link_ctrl": [Register(1) for _ in range(c.LINKS)],
                "rx_resets": [[] for _ in range(c.PORTS)],
                "mac_resets": [],
                "injects": [],
            }
        for op in model.stimulus.host:
            if op.kind != "write":
                continue
            apply_lo, apply_hi = op.time_ns + c.APPLY_EARLY_NS, op.time_ns + c.APPLY_LATE_NS
            segment = model.segment_of(apply_lo)
            if segment is None or segment is not model.segment_of(apply_hi):
                continue
            state = self.per_segment[segment.index]
            low, high = segment.local(apply_lo), segment.local(apply_hi)
            address, data = op.address, op.data
            if address == c.REG_CTRL and data & c.CTRL_MAC_RESET:
                state["mac_resets"].append((low, high, op.line))
            if c.REG_ETH_BASE <= address < c.REG_ETH_BASE + c.ETH_STRIDE * c.PORTS:
                port, offset = divmod(address - c.REG_ETH_BASE, c.ETH_STRIDE)
                if offset == c.ETH_CTRL:
                    state["eth_ctrl"][port].write(low, high, data & c.ETH_CTRL_ENABLE)
                    if data & c.ETH_CTRL_RX_RESET:
                        state["rx_resets"][port].append((low, high))
                elif offset == c.ETH_FLOOD:
                    state["flood"][port].write(low, high, data & 0xFFF)
            elif c.REG_DA_BASE <= address < c.REG_DA_BASE + c.DA_STRIDE * c.DA_ENTRIES:
                entry, offset = divmod(address - c.REG_DA_BASE, c.DA_STRIDE)
                if offset == 0:
                    state["da_lo"][entry].write(low, high, data)
                elif offset == 1:
                    state["da_hi"][entry].write(low, high, data)
            elif c.REG_LINK_BASE <= address < c.REG_LINK_BASE + c.LINK_STRIDE * c.LINKS:
                link, offset = divmod(address - c.REG_LINK_BASE, c.LINK_STRIDE)
                if offset == c.LINK_CTRL:
                    state["link_ctrl"][link].write(low, high, data & ~2)
            elif address == c.REG_INJECT and data >> 31 & 1 and (data >> 16 & 7) >= c.INJECT_QUEUE:
                start = Fraction(inject_start_ps(op.time_ns), 1000)
                state["injects"].append((segment.local(start + c.INJECT_EARLY_NS),
                                         segment.local(start + c.INJECT_LATE_NS), data, op.line))

    def of(self, segment):
        return self.per_segment[segment.index]

    def destination(self, segment, port, data, low, high):
        """Output mask of a frame read in [low, high]; raises Ambiguous."""
        state = self.of(segment)
        if data[0] & 1:
            return state["flood"][port].value(low, high)
        address = int.from_bytes(data[0:6], "big")
        for entry in range(c.DA_ENTRIES):
            high_word = state["da_hi"][entry].value(low, high)
            if not high_word >> 31 & 1:
                continue
            low_word = state["da_lo"][entry].value(low, high)
            if ((high_word & 0xFFFF) << 32 | low_word) == address:
                return high_word >> 16 & 0xFFF
        return None

    def enabled(self, segment, port, low, high):
        return bool(self.of(segment)["eth_ctrl"][port].value(low, high))

    def link_port(self, segment, link, low, high):
        return self.of(segment)["link_ctrl"][link].value(low, high, extract=lambda value: value >> 2 & 1)


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------
class EthChecker:
    """Runs every Ethernet check over one stimulus and log."""

    def __init__(self, stimulus, log, model):
        self.stimulus = stimulus
        self.log = log
        self.model = model
        self.prediction = model.result
        self.result = EthResult()
        self.settings = Settings(model)
        self.counters = {segment.index: {} for segment in model.segments}
        self.groups = {segment.index: [] for segment in model.segments}
        self.activity = {segment.index: Fraction(0) for segment in model.segments}
        self.rx_frames = []
        self.link_frames = []
        self.reasm_writes = {}
        self.recoveries = {}
        self.assembled = {}                 # (segment, output) -> [Assembled]
        self.mac_resets = {}                # segment -> [(assert, release, label)], local ns
        self.mac_windows = {}               # segment -> [(earliest, latest, label)] of resets without a record
        self.schedules = {}
        self.outages = {}
        self.queue_order = {}               # (segment, output) -> frames admitted, in grant order
        self.decode = log.of_kind("decode")
        self.admit_records = {}             # (segment, port, stamp) -> {output: qadmit record}
        self.stats = {"port_rx": [[0, 0] for _ in range(c.PORTS)], "port_tx": [[0, 0] for _ in range(c.PORTS)],
                      "link_frames": [0] * c.OUTPUTS, "link_bytes": [0] * c.OUTPUTS, "admission": [0, 0],
                      "admission_open": {}, "admission_probe": 0}

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------
    def count(self, segment, index, amount=1, certain=True):
        self.counters[segment.index].setdefault(index, Counter()).add(amount, certain)

    def touch(self, segment, time):
        if time > self.activity[segment.index]:
            self.activity[segment.index] = Fraction(time)

    def local_end(self, segment):
        end = segment.end_ns if segment.end_ns is not None else self.stimulus.end_ns
        return Fraction(end) - segment.epoch_ns

    def schedule(self, segment, output):
        key = (segment.index, output)
        if key not in self.schedules:
            if self.decode:
                self.schedules[key] = LineSchedule.from_prediction(self.prediction, segment, output,
                                                                   hidden_sent=True)
            else:
                self.schedules[key] = LineSchedule.from_prediction(self.prediction, segment, output,
                                                                   self.line_outages(segment, output))
        return self.schedules[key]

    def line_outages(self, segment, output):
        """Windows (local ns) in which the sink of output did not decode.

        A side reset stops the output's transmitter while its scheduler runs
        on, and the sink is held from the reset until it has seen three
        commas again, so a fragment on the line then is lost. The windows
        come from the decode records. A log without them gets the model's
        outage window, 40 slots wider at the front for the landing window.
        """
        key = (segment.index, output)
        if key in self.outages:
            return self.outages[key]
        if not self.decode:
            windows = [(start - c.SYMBOL_NS * 40, stop)
                       for start, stop in self.model.transmit_outages(segment, output)]
        else:
            windows = []
            off = None
            decoding = False
            for record in self.decode:
                if record.segment != segment.index or record.link != output:
                    continue
                if record.decoding and off is not None:
                    windows.append((off, record.time))
                    off = None
                elif not record.decoding and decoding and off is None:
                    off = record.time
                decoding = decoding or record.decoding
            if off is not None:
                windows.append((off, self.local_end(segment)))
        self.outages[key] = windows
        return windows

    def records(self, kind):
        return self.log.of_kind(kind)

    def sim_of(self, record):
        return self.model.segments[record.segment].epoch_ns + record.time

    def injections(self, segment, target, unit):
        """Landing windows and values of the INJECT writes aimed at one buffer."""
        found = []
        for low, high, value, line in self.settings.of(segment)["injects"]:
            if (value >> 16 & 7) == target and (value >> 12 & 0xF) == unit:
                found.append((low, high, value, line))
        return found

    # ------------------------------------------------------------------------
    # RGMII receive
    # ------------------------------------------------------------------------
    def _receive(self):
        ethin = {}
        for record in self.records("ethin"):
            if record.stim_line in ethin:
                self.result.fail("port %d" % record.port, "log:%d" % record.line, "ethin", "one record",
                                 "second record for stim:%d" % record.stim_line)
                continue
            ethin[record.stim_line] = record
        lines = {spec.line: spec for spec in self.stimulus.eth}
        for line, record in ethin.items():
            if line not in lines or lines[line].port != record.port:
                self.result.fail("port %d" % record.port, "log:%d" % record.line, "ethin", "an eth line",
                                 "stim:%d" % line)

        for spec in self.stimulus.eth:
            frame = RxFrame(spec=spec, data=spec.data())
            self.rx_frames.append(frame)
            record = ethin.get(spec.line)
            where = "port %d" % spec.port
            if record is None:
                if not self._may_lack_ethin(spec):
                    self.result.fail(where, frame.label, "ethin", "present", "missing")
                frame.live = False
                continue
            segment = self.model.segments[record.segment]
            frame.segment = segment
            frame.sfd = record.time
            sim = segment.epoch_ns + record.time
            if self.model.segment_of(sim) is not segment or sim < spec.time_ns - TIME_TOLERANCE_NS:
                if sim < spec.time_ns - TIME_TOLERANCE_NS:
                    self.result.fail(where, frame.label, "ethin", "at or after %d" % spec.time_ns, text(sim))
                frame.live = False
                continue
            span_end = frame.end + c.RX_COMMIT_LATE_NS + c.FWD_START_LATE_NS
            if segment.end_ns is not None and segment.epoch_ns + span_end >= segment.end_ns:
                frame.live = False
                continue
            self.touch(segment, frame.end)
            frame.classes = self._classify(frame, segment)
        self._rx_gaps(ethin)
        self._commits()

    def _may_lack_ethin(self, spec):
        """A frame may lack its record when the run, a reset or a PHY stop can have held it back."""
        if spec.time_ns + 200000 >= self.stimulus.end_ns:
            return True
        phy = self.stimulus.phys.get(spec.port)
        if phy is not None and any(start <= spec.time_ns + 200000 for start, _, _ in phy.stops):
            return True
        return any(event.kind in CORE_RESETS and abs(event.time_ns - spec.time_ns) < 200000
                   for event in self.stimulus.events)

    def _rx_gaps(self, ethin):
        """Frames of a port follow the stimulus order with the gap each one asks for."""
        previous = {}
        for frame in self.rx_frames:
            if frame.sfd is None or frame.segment is None:
                continue
            port = frame.spec.port
            sim = frame.segment.epoch_ns + frame.sfd
            if port in previous:
                before_sim, before = previous[port]
                start = sim - c.RGMII_BYTE_NS * frame.spec.preamble
                gap = start - (before_sim + c.RGMII_BYTE_NS * len(before.data))
                least = c.RGMII_BYTE_NS * frame.spec.gap * Fraction(999, 1000)
                if gap < least - TIME_TOLERANCE_NS:
                    self.result.fail("port %d" % port, frame.label, "PHY gap", ">= %d bytes" % frame.spec.gap,
                                     text(gap) + " ns")
            previous[port] = (sim, frame)

    def _classify(self, frame, segment):
        """Possible receive outcomes of a frame: good, fcs, runt, oversize, ignored."""
        spec = frame.spec
        start = frame.sfd - c.RGMII_BYTE_NS * (spec.preamble + 1)
        finish = frame.end + c.RX_COMMIT_LATE_NS
        classes = set()
        phy = self.stimulus.phys.get(spec.port)
        cut = phy is not None and any(frame.sfd <= segment.local(time) < frame.end for time, _, _ in phy.stops)
        length = len(frame.data)
        if cut:
            classes.add("fcs")
        else:
            if spec.rx_er is not None or not fcs_good(frame.data):
                classes.add("fcs")
            if length < c.ETH_MIN:
                classes.add("runt")
            if length > c.ETH_MAX:
                classes.add("oversize")
            if not classes:
                classes.add("good")
        try:
            if not self.settings.enabled(segment, spec.port, start, finish):
                return {"ignored"}
        except Ambiguous:
            classes.add("ignored")
        # A frame that starts in the first RXC cycle after a receive reset
        # ends must be taken whole
        if not spec.after_reset:
            for low, high in self.settings.of(segment)["rx_resets"][spec.port]:
                if low - c.PORT_RESET_GUARD_NS <= finish and high + c.PORT_RESET_GUARD_NS >= start:
                    classes |= {"fcs", "ignored"}
        return classes

    def _commits(self):
        by_line = {frame.spec.line: frame for frame in self.rx_frames}
        for record in self.records("rxcommit"):
            where = "port %d" % record.port
            frame = by_line.get(record.stim_line)
            if frame is None or frame.spec.port != record.port:
                self.result.fail(where, "log:%d" % record.line, "rxcommit", "an eth line of the port",
                                 "stim:%d" % record.stim_line)
                continue
            if frame.commit is not None:
                self.result.fail(where, frame.label, "rxcommit", "one record", "second at log:%d" % record.line)
                continue
            frame.commit = record
            if not frame.live:
                continue
            segment = frame.segment
            if self.model.segments[record.segment] is not segment:
                self.result.fail(where, frame.label, "rxcommit", "same segment as ethin", "after a reset")
                continue
            if "good" not in frame.classes:
                self.result.fail(where, frame.label, "rxcommit", "none (%s)" % "/".join(sorted(frame.classes)),
                                 "committed")
                continue
            self.result.check(record.head == head_of(frame.data), where, frame.label, "head",
                              "%04x" % head_of(frame.data), "%04x" % record.head)
            whole = floor(frame.sfd)
            error = signed32(record.stamp - whole) - (frame.sfd - whole)
            good_stamp = -c.RX_STAMP_EARLY_NS - c.RX_STAMP_DRIFT_NS < error \
                <= c.RX_STAMP_LATE_NS + c.RX_STAMP_DRIFT_NS
            self.result.check(good_stamp, where, frame.label, "ingress stamp",
                              "%s (-%d, +%d] ns and %s ps drift" % (text(frame.sfd), c.RX_STAMP_EARLY_NS,
                                                                    c.RX_STAMP_LATE_NS,
                                                                    text(c.RX_STAMP_DRIFT_NS * 1000)),
                              "%d" % record.stamp)
            delay = record.time - frame.end
            on_grid = (record.time - 0) % c.CORE_STEP_NS == 0
            self.result.check(c.RX_COMMIT_EARLY_NS <= delay <= c.RX_COMMIT_LATE_NS and on_grid, where,
                              frame.label, "rxcommit time",
                              "%d..%d ns after the last byte, on core_clk" % (c.RX_COMMIT_EARLY_NS,
                                                                             c.RX_COMMIT_LATE_NS),
                              text(delay))
            frame.stamp = record.stamp
            self.touch(segment, record.time)

    # ------------------------------------------------------------------------
    # Forwarding
    # ------------------------------------------------------------------------
    def _forward(self):
        committed = [frame for frame in self.rx_frames if frame.live and frame.stamp is not None]
        committed.sort(key=lambda frame: (frame.segment.index, frame.commit.time, frame.spec.port))
        for frame in committed:
            segment, port = frame.segment, frame.spec.port
            commit = frame.commit.time
            try:
                mask = self.settings.destination(segment, port, frame.data, commit, commit + c.FWD_DECIDE_NS)
            except Ambiguous:
                mask, frame.mask_certain = (1 << c.OUTPUTS) - 1, False
            if mask is None:
                frame.no_destination = True
                mask = 0
            frame.mask = mask
        self.committed = committed
        self._forward_bounds()
        self._forward_drops(committed)
        self._admit_records(committed)

    def _admit_records(self, committed):
        """Pair every qadmit record with its committed frame by port and ingress stamp.

        The forwarder writes one record for each queue of the mask it was
        granted, so a frame with a certain mask has a record for each of its
        outputs or none at all (never granted, around a flush or reset).
        """
        stamps = {(record.segment, record.port, record.stamp) for record in self.records("rxcommit")}
        for record in self.records("qadmit"):
            key = (record.segment, record.port, record.stamp)
            if key not in stamps:
                self.result.fail("out %d" % record.link, "log:%d" % record.line, "qadmit",
                                 "a committed frame of port %d" % record.port, "stamp %08x" % record.stamp)
                continue
            outputs = self.admit_records.setdefault(key, {})
            if record.link in outputs:
                self.result.fail("out %d" % record.link, "log:%d" % record.line, "qadmit", "one record",
                                 "second for stamp %08x" % record.stamp)
                continue
            outputs[record.link] = record
        self.queue_order = {}
        for frame in committed:
            outputs = self.admit_records.get((frame.segment.index, frame.spec.port, frame.stamp))
            if outputs is None:
                continue
            for output, record in outputs.items():
                if record.admitted:
                    self.queue_order.setdefault((frame.segment.index, output), []).append((record.time, frame))
            if not frame.mask_certain or frame.damaged == "lost" or \
                    (frame.damaged == "fcs" and frame.damaged_mask is None):
                continue
            mask = frame.damaged_mask if frame.damaged == "fcs" else frame.mask
            granted = sum(1 << output for output in outputs)
            self.result.check(granted == mask, "port %d" % frame.spec.port, frame.label, "granted mask",
                              "%03x" % mask, "%03x" % granted)
        for key, order in self.queue_order.items():
            self.queue_order[key] = [frame for _, frame in sorted(order, key=lambda item: item[0])]

    def _admit_record(self, frame, output):
        return self.admit_records.get((frame.segment.index, frame.spec.port, frame.stamp), {}).get(output)

    def _forward_bounds(self, anchored=False):
        """Latest time each committed frame can be visible in its queues (done_hi).

        The forwarder of a port takes its frames in order, each at most
        FWD_FRAME_GAP_NS after the last, and can wait once for the other
        forwarder's copy into a shared queue.  With anchored, a frame seen
        on an output was visible by its first fragment, which bounds the
        frames behind it, so the bounds of a port never drift away.  The
        receive FIFO bounds them as well (_fifo_caps).
        """
        committed = self.committed
        done = [(None, Fraction(0))] * c.PORTS
        by_port = [[frame for frame in committed if frame.spec.port == port] for port in range(c.PORTS)]
        caps = self._fifo_caps(by_port)
        low = [0, 0]
        taken = [0, 0]
        known = set()
        for frame in committed:
            segment, port, mask = frame.segment, frame.spec.port, frame.mask
            commit = frame.commit.time
            # The other forwarder can hold a shared queue for the copy it is
            # doing, and the alternating win lets it do so once
            ready = commit + c.FWD_START_LATE_NS
            if done[port][0] is segment:
                ready = max(ready, done[port][1] + c.FWD_FRAME_GAP_NS)
            others = by_port[1 - port]
            while low[1 - port] < len(others) and (others[low[1 - port]].segment.index < frame.segment.index
                                                   or (others[low[1 - port]].done_hi
                                                       and others[low[1 - port]].done_hi + MAX_COPY_NS < commit)):
                low[1 - port] += 1

            # A frame of the other port not yet bounded can wait behind the
            # frames of its own port and for a copy of this port that was
            # granted first, which this frame never was if it waits for it
            chain = done[1 - port]
            ends = []
            for other in others[low[1 - port]:]:
                if other.segment is not frame.segment or other.commit.time > ready:
                    break
                if id(other) in known:
                    other_done = other.done_anchor
                else:
                    other_ready = other.commit.time + c.FWD_START_LATE_NS
                    if chain[0] is segment:
                        other_ready = max(other_ready, chain[1] + c.FWD_FRAME_GAP_NS)
                    bounded = [(item, item.done_anchor) for item in by_port[port][low[port]:taken[port]]]
                    other_start = _waited(other, other_ready, bounded)
                    other_done = min(other_start, caps.get(id(other), other_start)) \
                        + c.FWD_WORD_NS * words_of(len(other.data)) + c.FWD_COMMIT_NS
                chain = (segment, other_done)
                ends.append((other, other_done))
            start = _waited(frame, ready, ends)
            if id(frame) in caps:
                start = min(start, caps[id(frame)])
            frame.start_lo = commit + c.FWD_START_EARLY_NS
            frame.start_hi = start
            frame.done_hi = start + c.FWD_WORD_NS * words_of(len(frame.data)) + c.FWD_COMMIT_NS
            frame.done_anchor = frame.done_hi
            if anchored and frame.delivered:
                frame.done_anchor = min(frame.done_hi, min(item.first_slot for item in frame.delivered.values()))
            known.add(id(frame))
            taken[port] += 1
            done[port] = (segment, frame.done_anchor)

    def _fifo_caps(self, by_port):
        """Latest forwarder start of each frame that the receive FIFO's depth gives.

        A later frame G of the port was committed only if the words still
        unread ahead of it left room for it, so once the frames from F up to
        G hold more than the FIFO, the forwarder had started F by G's
        rxcommit.  The reader's prefetch is allowed for, and no bound is
        taken across a possible FIFO flush.
        """
        caps = {}
        limit = c.RX_FIFO_WORDS + c.FRAME_HEAD_WORDS + FWD_PREFETCH_WORDS
        for port, frames in enumerate(by_port):
            flushes = {}
            for segment in self.model.segments:
                state = self.settings.of(segment)
                windows = list(state["rx_resets"][port])
                windows += [(low, high) for low, high, value in state["eth_ctrl"][port].writes if not value]
                windows += [(low, high) for low, high, _, _ in self.injections(segment, c.INJECT_RX_FIFO, port)]
                flushes[segment.index] = [(low, high + RX_FLUSH_SPAN_NS) for low, high in windows]
            last = 0
            total = 0
            for number, frame in enumerate(frames):
                if last <= number:
                    last, total = number, 0
                while last < len(frames) and frames[last].segment is frame.segment and total <= limit:
                    total += words_of(len(frames[last].data))
                    last += 1
                if total > limit:
                    bound = frames[last - 1].commit.time
                    if not any(low <= bound and high >= frame.commit.time for low, high in
                               flushes[frame.segment.index]):
                        caps[id(frame)] = bound
                total -= words_of(len(frame.data))
        return caps

    def _forward_drops(self, committed):
        # Good frames that no rxcommit names
        for frame in self.rx_frames:
            if not frame.live or frame.commit is not None or frame.classes == {"ignored"}:
                continue
            segment, port = frame.segment, frame.spec.port
            for name in frame.classes - {"good", "ignored"}:
                self.count(segment, c.port_counter(port, {"fcs": c.C_PORT_RX_FCS, "runt": c.C_PORT_RX_RUNT,
                                                          "oversize": c.C_PORT_RX_OVERSIZE}[name]),
                           certain=len(frame.classes) == 1)
            if "good" not in frame.classes:
                continue
            if len(frame.classes) > 1 or self._injected_near(segment, c.INJECT_RX_FIFO, port, frame):
                self.count(segment, c.port_counter(port, c.C_PORT_RX_FULL), certain=False)
                continue
            if self._contended(frame, committed):
                self.count(segment, c.port_counter(port, c.C_PORT_RX_FULL))
                self.result.passed += 1
            else:
                self.result.fail("port %d" % port, frame.label, "receive FIFO", "committed",
                                 "dropped while no other port shared a queue")

    def _contended(self, frame, committed):
        """Both ports fed a common queue shortly before the frame arrived."""
        low = frame.sfd - 2 * c.RX_FIFO_WORDS * c.FWD_WORD_NS
        masks = [0, 0]
        for other in committed:
            if other.segment is frame.segment and low <= other.commit.time <= frame.end:
                masks[other.spec.port] |= other.mask or 0
        return bool(masks[0] & masks[1])

    def _injected_near(self, segment, target, unit, frame):
        return any(low - 5000 <= frame.sfd <= high + 50000 for low, high, _, _ in
                   self.injections(segment, target, unit))

    # ------------------------------------------------------------------------
    # Fragments on the outputs
    # ------------------------------------------------------------------------
    def _assemble(self):
        streams = {}
        for record in self.records("cftx"):
            streams.setdefault((record.segment, record.link), []).append(record)
        for (segment_index, output), records in streams.items():
            segment = self.model.segments[segment_index]
            where = "out %d" % output
            records.sort(key=lambda record: (record.time, record.index))
            outages = self.line_outages(segment, output)
            frames = []
            current = None
            previous_slot = Fraction(-10 ** 12)
            after_outage = False
            for record in records:
                slot = snap(record.time, segment.tx_origin)
                crossed = any(previous_slot < stop and start <= slot for start, stop in outages)
                previous_slot = slot
                inside = any(start <= slot <= stop for start, stop in outages)
                if inside or crossed:
                    after_outage = True
                    # With the sink's own windows an open frame runs on across
                    # one, and the fragment rule tells which fragments it lost
                    if current is not None and self.decode and not inside:
                        if current.prefix is None:
                            current.prefix = len(current.data)
                        if record.start_kind == "first":
                            current.end_kind = "cut"
                            current = None
                    elif current is not None:
                        current.end_kind = "cut"
                        current = None
                if inside or (after_outage and record.start_kind == "next" and current is None):
                    self.result.skip("fragment record inside or after a link outage")
                    continue
                if record.start_kind == "first":
                    after_outage = False
                self.result.check(abs(slot - record.time) <= TIME_TOLERANCE_NS, where, "log:%d" % record.line,
                                  "fragment slot", text(slot), text(record.time))
                self.touch(segment, slot)
                if not 1 <= record.count <= c.FRAGMENT_MAX:
                    self.result.fail(where, "log:%d" % record.line, "fragment length", "1..36", record.count)
                if record.start_kind == "first":
                    if current is not None:
                        self.result.fail(where, "log:%d" % record.line, "fragment", "next of the open frame",
                                         "first")
                        current.end_kind = "broken"
                    current = Assembled(output, [])
                    frames.append(current)
                elif current is None:
                    self.result.fail(where, "log:%d" % record.line, "fragment", "first", "next without a frame")
                    continue
                current.records.append((record, slot))
                current.data += record.payload
                if record.end_kind != "more":
                    current.end_kind = record.end_kind
                    current = None
            if current is not None:
                current.end_kind = "open"
                if self.decode and any(start > current.records[-1][1] for start, _ in outages):
                    current.end_kind = "cut"
                    if current.prefix is None:
                        current.prefix = len(current.data)
            self.assembled[(segment_index, output)] = frames

            # A frame sent into a stopped transmitter holds the queue unseen
            # until the first frame that starts after the outage
            for start, stop in outages:
                after = [item.first_slot for item in frames if item.first_slot > stop]
                self.recoveries.setdefault((segment_index, output), []).append(
                    (start, after[0] if after else self.local_end(segment)))

    def _outputs(self):
        self._assemble()
        candidates = {}
        for frame in self.rx_frames:
            if frame.mask is None or frame.no_destination or frame.damaged in ("lost", "fcs"):
                continue
            frame.key = identity(frame.data)
            for output in range(c.OUTPUTS):
                if frame.mask >> output & 1:
                    key = (frame.segment.index, output)
                    candidates.setdefault(key, [[], []])[frame.spec.port].append(frame)
        keys = set(candidates) | set(self.assembled)
        for key in sorted(keys):
            self._match_output(key[1], self.assembled.get(key, []), candidates.get(key, [[], []]))
        self._forward_bounds(anchored=True)
        for key in sorted(keys):
            segment = self.model.segments[key[0]]
            self._check_output(segment, key[1], self.assembled.get(key, []), candidates.get(key, [[], []]))
        for key in sorted(candidates):
            self._admission(self.model.segments[key[0]], key[1], candidates[key])
        self.delivered_on = {}
        self.latest_delivered = {}
        for frame in self.rx_frames:
            for output, item in frame.delivered.items():
                key = (frame.segment.index, output)
                self.latest_delivered[key] = max(self.latest_delivered.get(key, Fraction(-1)), frame.commit.time)
                self.delivered_on.setdefault((frame.segment.index, output), []).append(
                    (frame, frame.commit.time, item.free_at, words_of(len(frame.data))))
        self.undelivered = {}
        for frame in self.rx_frames:
            for output in frame.dropped:
                if output not in frame.delivered:
                    self.undelivered.setdefault((frame.segment.index, output), []).append(frame)
        for frame in self.rx_frames:
            if frame.mask is None:
                continue
            if frame.damaged == "fcs":
                self.count(frame.segment, c.port_counter(frame.spec.port, c.C_PORT_FWD_FCS))
            elif frame.damaged != "lost":
                self._settle_drops(frame)

    # ------------------------------------------------------------------------
    # Queue admission
    # ------------------------------------------------------------------------
    def _admission(self, segment, output, candidates):
        """Decide every frame's admission to one queue where its fill is known well enough.

        The fill at a frame's admission lies between two bounds.  The upper
        counts every earlier frame that can still hold words, less what the
        fragments on the line show surely read, and every frame of the other
        port whose admission can come first.  The lower counts only frames
        surely admitted earlier, less every byte that can have been read by
        then and the reader's prefetch.  A frame that fits the free space of
        the upper bound must be taken, and one that misses the free space of
        the lower bound must be left out and counted.  Between them, and
        around a queue flush, a receive FIFO flush, a transmitter outage or an
        unsure mask, only the accounting check of _settle_drops applies.
        """
        frames = sorted(candidates[0] + candidates[1], key=lambda frame: (frame.start_lo, frame.commit.time))
        where = "out %d" % output
        lag, lead = c.QUEUE_FREE_LAG_NS, c.QUEUE_TAKE_LEAD_NS
        disturbed = [(start - MAX_COPY_NS, recovered)
                     for start, recovered in self.recoveries.get((segment.index, output), [])]

        def after(later, earlier):
            return later.spec.port == earlier.spec.port or later.start_lo > earlier.start_hi

        # An unseen frame holds no word once a frame admitted after it has started on the line
        gone = {}
        for number, frame in enumerate(frames):
            if output in frame.delivered:
                continue
            for other in frames[number + 1:]:
                if output in other.delivered and after(other, frame) and other.commit.time > frame.commit.time:
                    gone[id(frame)] = other.delivered[output].first_slot + lag
                    break
        for frame in frames:
            if output in frame.flushed_queue:
                disturbed.append((frame.start_lo, gone.get(id(frame), self.local_end(segment))))

        active = []                             # (frame, item or None), admitted or possibly
        for number, frame in enumerate(frames):
            low, high = frame.start_lo, frame.start_hi
            words = words_of(len(frame.data))
            fill_high = fill_low = 0
            kept = []
            oldest = low
            for other, item in active:
                size = words_of(len(other.data))
                if item is None:
                    held = 0 if gone.get(id(other), high + 1) <= low else size
                    firm = 0
                else:
                    held = size - _read_surely(item, size, len(other.data), low - lag)
                    firm = size - _read_maybe(item, size, len(other.data), high + lead) \
                        if frame.spec.port == other.spec.port or other.start_hi < low else 0
                if held:
                    kept.append((other, item))
                    oldest = min(oldest, other.start_lo)
                fill_high += held
                fill_low += firm
            active = kept
            for other in frames[number + 1:]:
                if other.start_lo > high:
                    break
                if other.spec.port != frame.spec.port:
                    fill_high += words_of(len(other.data))
            fill_low = max(0, fill_low - c.QUEUE_PREFETCH_WORDS)

            if not frame.mask_certain:
                unsure = "destination mask not certain"
            elif frame.flushed_maybe or output in frame.flushed_queue:
                unsure = "queue flushed around the frame"
            elif any(start <= high and stop >= oldest for start, stop in disturbed):
                unsure = "output recovering from a disturbance"
            else:
                unsure = None
            free_low, free_high = c.QUEUE_WORDS - fill_high, c.QUEUE_WORDS - fill_low
            decision = None
            if not unsure and free_low >= words:
                decision = (words, free_low)
            elif not unsure and free_high < words:
                decision = (words, free_high)
            self.stats["admission"][decision is None] += 1

            # The admission record gives the free count the forwarder compared
            record = self._admit_record(frame, output)
            if record is not None:
                self.stats["admission_probe"] += 1
                rule = record.free >= words
                self.result.check(record.admitted == rule, where, frame.label, "queue admission rule",
                                  "%s (%d words free for %d)" % ("taken" if rule else "left out", record.free, words),
                                  "taken" if record.admitted else "left out")
                self.result.check(low <= record.time - FWD_FREE_AHEAD_NS and record.time <= high, where,
                                  frame.label, "copy start", "%s..%s" % (text(low + FWD_FREE_AHEAD_NS), text(high)),
                                  text(record.time))
                if not unsure:
                    self.result.check(free_low <= record.free <= free_high, where, frame.label, "queue free count",
                                      "%d..%d" % (max(free_low, 0), free_high), record.free)
                decision = (words, record.free)
            elif decision is None:
                reason = unsure or "frame size between the fill bounds"
                self.stats["admission_open"][reason] = self.stats["admission_open"].get(reason, 0) + 1
            frame.admission[output] = decision

            item = frame.delivered.get(output)
            if item is not None and record is None:
                self.result.fail(where, frame.label, "qadmit", "a record for the delivered frame", "missing")
            if decision is not None and item is not None:
                self.result.check(decision[1] >= words, where, frame.label, "queue admission",
                                  "left out (at most %d words free for %d)" % (free_high, words), "delivered")
            if item is not None or decision is None or decision[1] >= words:
                active.append((frame, item))

    def _match_output(self, output, assembled, candidates):
        where = "out %d" % output
        pointers = [0, 0]
        for item in assembled:
            key = identity(item.data)
            found = None
            for port in range(c.PORTS):
                queue = candidates[port]
                for index in range(pointers[port], min(len(queue), pointers[port] + SEARCH_AHEAD)):
                    frame = queue[index]
                    head = output in frame.damaged_queue and index == pointers[port]
                    if item.prefix is not None:
                        same = _begins(frame.data, item.data[:item.prefix], head)
                    elif item.end_kind == "open":
                        same = _begins(frame.data, item.data, head)
                    else:
                        same = frame.key == key or (head and len(frame.data) == len(item.data))
                    if same:
                        if found is None or frame.commit.time < found[2].commit.time:
                            found = (port, index, frame)
                        break
            if found is None:
                # Only a frame cut by a transmitter outage may go unnamed, and
                # a fragment out of sequence has failed already. Where the
                # sink's windows are known, a cut frame has its first bytes.
                if item.end_kind not in ("cut", "broken") or (item.prefix is not None and self.decode):
                    self.result.fail(where, "slot %s" % text(item.first_slot), "control frame",
                                     "a forwarded frame", "unknown, %d bytes ending %s" % (len(item.data),
                                                                                         item.end_kind))
                continue
            port, index, frame = found
            for skipped in candidates[port][pointers[port]:index]:
                skipped.dropped.setdefault(output, None)
            pointers[port] = index + 1
            frame.delivered[output] = item
            item.frame = frame
        for port in range(c.PORTS):
            for frame in candidates[port][pointers[port]:]:
                frame.dropped.setdefault(output, None)

    def _check_output(self, segment, output, assembled, candidates):
        """Rule, timing and bytes of every delivered frame in queue order."""
        schedule = self.schedule(segment, output)
        previous = None
        for item in assembled:
            follower = self._fragments(segment, output, schedule, item, item.frame, previous)
            previous = follower or item

    def _first_fragment(self, segment, output, schedule, item, frame, previous):
        """Length, earliest and latest slot of a delivered frame's first fragment."""
        where, label = "out %d" % output, frame.label
        record, slot = item.records[0]
        length = len(frame.data)
        if schedule.busy_until(slot) is not None:
            self.result.fail(where, label, "fragment start", "free line", "inside an IQ frame")
            return
        if schedule.touches_uncertain(slot - c.SYMBOL_NS, slot + fragment_span(record.count)):
            self.result.skip("fragment 0 length next to an uncertain IQ slot")
            return
        self.result.check(record.count == schedule.allowed(slot, length), where, label,
                          "fragment 0 length", schedule.allowed(slot, length), record.count)
        earliest = frame.commit.time + c.FWD_START_EARLY_NS + c.FWD_WORD_NS * words_of(length)
        if previous is not None and previous.end_kind in ("last", "abort", "cut"):
            earliest = max(earliest, previous.free_at)
        self.result.check(slot >= earliest, where, label, "first fragment",
                          "at or after %s" % text(earliest), text(slot))
        ready = frame.done_hi + c.QUEUE_READY_NS
        if previous is not None:
            ready = max(ready, previous.free_at + c.QUEUE_NEXT_NS)
        latest = schedule.first_eligible(ready, length)

        # Across an outage the frame before may have gone unseen, unless the
        # admission records show that the previous frame seen came right before
        outages = self.line_outages(segment, output)
        across = any(start <= slot and stop >= (previous.first_slot if previous else frame.commit.time)
                     for start, stop in outages)
        if across and previous is not None and previous.frame is not None and previous.end_at is not None:
            across = self._queue_before(frame, output) is not previous.frame
        if latest is not None and not across:
            self.result.check(slot <= latest[0], where, label, "first fragment", "by %s" % text(latest[0]),
                              text(slot))
        else:
            self.result.skip("first fragment deadline across a transmit outage")

    def _queue_before(self, frame, output):
        """The frame admitted to the queue of output just before frame, from the admission records."""
        order = self.queue_order.get((frame.segment.index, output), [])
        for number, other in enumerate(order):
            if other is frame:
                return order[number - 1] if number else None
        return None

    def _fragments_across(self, segment, output, schedule, item, frame, previous):
        """A frame whose fragments went on while the sink of its output was held.

        The scheduler runs on through a side reset, so the fragment rule
        gives every fragment from the first one. Each must be seen in its
        slot unless it reaches into a window in which the sink did not
        decode. The bytes of each fragment seen are checked at its offset.
        """
        where, label = "out %d" % output, frame.label
        outages = self.line_outages(segment, output)
        length = len(frame.data)
        expected_bytes, end_kind = _line_bytes(frame, output, item.first_slot)
        self._first_fragment(segment, output, schedule, item, frame, previous)

        pending = list(item.records)
        hidden = []
        remaining, offset, number = length, 0, 0
        slot_of_end = None
        while remaining > 0:
            if number == 0:
                expected = (item.first_slot, item.records[0][0].count)
            else:
                expected = schedule.first_eligible(slot_of_end, remaining)
            if expected is None or expected[0] + fragment_span(expected[1]) >= self.local_end(segment):
                self.count(segment, c.out_counter(output, c.C_OUT_FRAGMENT), number + 1, certain=False)
                self.result.skip("later fragment with no eligible slot" if expected is None
                                 else "fragment train cut, broken or left open")
                return
            slot, count = expected
            if pending and pending[0][1] == slot:
                record = pending.pop(0)[0]
                ending = "more" if remaining > count else end_kind
                self.result.check(record.count == count and record.end_kind == ending, where, label,
                                  "fragment %d" % number, "%d bytes at %s ending %s" % (count, text(slot), ending),
                                  "%d bytes ending %s" % (record.count, record.end_kind))
                self.result.check(record.payload == expected_bytes[offset:offset + record.count], where, label,
                                  "fragment %d bytes" % number, expected_bytes[offset:offset + 8].hex(),
                                  record.payload[:8].hex())
                count = record.count
            elif _unseen(outages, slot, count):
                hidden.append((slot, count))
            else:
                self.result.fail(where, label, "fragment %d" % number, "%d bytes at %s" % (count, text(slot)),
                                 "next seen at %s" % text(pending[0][1]) if pending else "missing")
                return
            remaining -= count
            offset += count
            slot_of_end = slot + fragment_span(count)
            number += 1
        # Records left once the bytes are used up
        follower = None
        if pending:
            if not hidden or hidden[-1][0] + fragment_span(hidden[-1][1]) != slot_of_end:
                self.result.fail(where, label, "fragments", "%d bytes" % length,
                                 "more from %s" % text(pending[0][1]))
                return
            decided, follower = self._started_unseen(segment, output, schedule, frame, pending, slot_of_end)
            if not decided:
                return
        item.hidden = hidden
        item.end_at = slot_of_end
        self._sent(segment, output, number, end_kind, length)
        self.stats["across"] = self.stats.get("across", 0) + 1
        return follower

    def _started_unseen(self, segment, output, schedule, frame, records, previous_end):
        """Continuations seen after an outage that belong to the frame queued after frame.

        The frame ended while the sink was held and the next one started
        there, so the sink saw only the later fragments of the next one.
        Its first fragment can take any free slot from its earliest start to
        the rule's deadline. A start fits when every fragment ahead of the
        seen ones reaches into an outage and the seen ones take their slots
        with their lengths and bytes. Returns (decided, item of the next frame).
        """
        where = "out %d" % output
        seen = [(slot, record.count) for record, slot in records]
        order = self.queue_order.get((segment.index, output), [])
        number = next((index for index, other in enumerate(order) if other is frame), None)
        follower = order[number + 1] if number is not None and number + 1 < len(order) else None
        if follower is None or output in follower.delivered:
            self.result.fail(where, frame.label, "fragments", "%d bytes, then a frame started unseen"
                             % len(frame.data), "more from %s" % text(seen[0][0]))
            return False, None
        if follower.damaged in ("lost", "fcs") or follower.mask is None:
            self.result.skip("continuations of a frame started unseen with unknown bytes")
            return True, None

        # Every start slot the queue allows
        outages = self.line_outages(segment, output)
        length = len(follower.data)
        earliest = max(follower.commit.time + c.FWD_START_EARLY_NS + c.FWD_WORD_NS * words_of(length), previous_end)
        latest = schedule.first_eligible(max(follower.done_hi + c.QUEUE_READY_NS, previous_end + c.QUEUE_NEXT_NS),
                                         length)
        if latest is None:
            self.result.skip("start of a frame unseen in an outage next to an uncertain IQ slot")
            return True, None
        fits, undecided = [], False
        slot = slot_at_or_after(earliest, schedule.origin)
        while slot <= latest[0]:
            count = schedule.allowed(slot, length) if schedule.busy_until(slot) is None else 0
            if count >= 1:
                rest = schedule.place(slot + fragment_span(count), length - count)
                if rest is None:
                    undecided = True
                else:
                    placed = [(slot, count)] + rest
                    head = len(placed) - len(seen)
                    if head >= 1 and placed[head:] == seen and all(_unseen(outages, *part) for part in placed[:head]):
                        fits.append(placed)
                    elif all(_unseen(outages, *part) for part in placed):
                        undecided = True
            slot += c.SYMBOL_NS
        if not fits:
            if undecided:
                self.result.skip("start of a frame unseen in an outage not decided")
                return True, None
            self.result.fail(where, follower.label, "fragments after an outage",
                             "%d bytes started unseen by %s" % (length, text(latest[0])),
                             ", ".join("%d at %s" % (count, text(slot)) for slot, count in seen))
            return False, None

        # Bytes with the residence time of the unseen start
        payload = b"".join(record.payload for record, _ in records)
        for placed in fits:
            expected, end_kind = _line_bytes(follower, output, placed[0][0])
            head = len(placed) - len(seen)
            offset = sum(count for _, count in placed[:head])
            if expected[offset:] == payload:
                break
        for number, (record, slot) in enumerate(records):
            ending = "more" if number + 1 < len(records) else end_kind
            self.result.check(record.end_kind == ending, where, follower.label, "fragment at %s" % text(slot),
                              "ending %s" % ending, "ending %s" % record.end_kind)
            self.result.check(record.payload == expected[offset:offset + record.count], where, follower.label,
                              "fragment bytes from %d" % offset, expected[offset:offset + 8].hex(),
                              record.payload[:8].hex())
            offset += record.count

        item = Assembled(output, list(records), payload, records[-1][0].end_kind, follower, start=placed[0][0])
        item.hidden = placed[:head]
        item.end_at = placed[-1][0] + fragment_span(placed[-1][1])
        follower.delivered[output] = item
        self._sent(segment, output, len(placed), end_kind, length)
        self.stats["started_unseen"] = self.stats.get("started_unseen", 0) + 1
        return True, item

    def _sent(self, segment, output, fragments, end_kind, length):
        """Counters and statistics of a frame sent whole across an outage."""
        self.count(segment, c.out_counter(output, c.C_OUT_FRAGMENT), fragments)
        self.count(segment, c.out_counter(output, c.C_OUT_CF_SENT if end_kind == "last" else c.C_OUT_CF_ABORTED))
        self.stats["link_frames"][output] += 1
        self.stats["link_bytes"][output] += length

    def _fragments(self, segment, output, schedule, item, frame, previous):
        where = "out %d" % output
        label = frame.label if frame is not None else "slot %s" % text(item.first_slot)
        if item.prefix is not None and frame is not None:
            return self._fragments_across(segment, output, schedule, item, frame, previous)
        if item.end_kind == "open" and frame is not None:
            remaining = len(frame.data) - len(item.data)
            following = schedule.first_eligible(item.free_at, remaining)
            if following is not None and following[0] + fragment_span(following[1]) < self.local_end(segment):
                self.result.fail(where, label, "fragments", "%d bytes ending K23.7 or K30.7" % len(frame.data),
                                 "%d bytes, next fragment due at %s missing" % (len(item.data),
                                                                              text(following[0])))
                return
        if item.end_kind in ("cut", "broken", "open"):
            self.count(segment, c.out_counter(output, c.C_OUT_FRAGMENT), len(item.records), certain=False)
            self.result.skip("fragment train cut, broken or left open")
            return
        self.count(segment, c.out_counter(output, c.C_OUT_FRAGMENT), len(item.records))
        if item.end_kind in ("last", "abort"):
            self.count(segment, c.out_counter(output, c.C_OUT_CF_SENT if item.end_kind == "last"
                                              else c.C_OUT_CF_ABORTED))
        if frame is None:
            return
        length = len(frame.data)
        self.stats["link_frames"][output] += 1
        self.stats["link_bytes"][output] += length

        # Fragment rule and slots
        remaining = length
        slot_of_end = None
        for number, (record, slot) in enumerate(item.records):
            if number == 0:
                self._first_fragment(segment, output, schedule, item, frame, previous)
            else:
                expected = schedule.first_eligible(slot_of_end, remaining)
                if expected is None:
                    self.result.skip("later fragment with no eligible slot")
                else:
                    self.result.check((slot, record.count) == expected, where, label,
                                      "fragment %d" % number, "%d bytes at %s" % (expected[1], text(expected[0])),
                                      "%d bytes at %s" % (record.count, text(slot)))
            remaining -= record.count
            slot_of_end = slot + fragment_span(record.count)
            if remaining < 0:
                break
        self.result.check(remaining == 0 and item.end_kind in ("last", "abort"), where, label, "fragments",
                          "%d bytes ending K23.7 or K30.7" % length,
                          "%d bytes ending %s" % (len(item.data), item.end_kind))

        # Bytes with the residence time of the first start symbol
        expected, end_kind = _line_bytes(frame, output, item.first_slot)
        good = item.data == expected and item.end_kind == end_kind
        if not good:
            at = next((index for index in range(min(len(item.data), len(expected)))
                       if item.data[index] != expected[index]), min(len(item.data), len(expected)))
            self.result.fail(where, label, "bytes from %d" % at,
                             expected[at:at + 8].hex() + " end " + end_kind,
                             item.data[at:at + 8].hex() + " end " + item.end_kind)
        else:
            self.result.passed += 1

    def _queue_bound(self, frame, output):
        """Words that can be in the queue of output when frame is admitted, itself included."""
        total = words_of(len(frame.data))
        key = (frame.segment.index, output)
        for other, commit, free_at, words in self.delivered_on.get(key, []):
            if other is not frame and commit <= frame.done_hi \
                    and free_at + c.QUEUE_FREE_LAG_NS > frame.commit.time:
                total += words

        # Frames never seen that can still have been in the queue at the end
        latest = self.latest_delivered.get(key, Fraction(-1))
        for other in self.undelivered.get(key, []):
            if other is not frame and other.commit.time <= frame.done_hi and latest <= other.done_hi:
                total += words_of(len(other.data))
        return total

    def _settle_drops(self, frame):
        segment, port = frame.segment, frame.spec.port
        end = self.local_end(segment)
        taken = bool(frame.delivered) or bool(frame.flushed_queue)
        unsure = False
        for output in sorted(frame.dropped):
            if output in frame.delivered:
                continue
            where = "out %d" % output
            decision = frame.admission.get(output)
            if decision is not None and decision[1] < decision[0]:
                self.count(segment, c.out_counter(output, c.C_OUT_CF_DROPPED))
                self.result.passed += 1
                continue
            if output in frame.flushed_queue or not frame.mask_certain or frame.flushed_maybe:
                self.count(segment, c.out_counter(output, c.C_OUT_CF_DROPPED), certain=False)
                unsure = True
                continue

            # A later frame that left the queue shows this one was never in
            # it, unless a transmitter outage took it while it was sent
            bound = self._queue_bound(frame, output)
            later = self.latest_delivered.get((segment.index, output), Fraction(-1)) > frame.done_hi
            schedule = self.schedule(segment, output)
            due = schedule.place(frame.done_hi + c.QUEUE_READY_NS, 2 * bound)
            finish = None if due is None else due[-1][0] + fragment_span(due[-1][1]) + c.QUEUE_NEXT_NS
            outages = [(start, stop) for start, stop in self.line_outages(segment, output)
                       if stop >= frame.commit.time]
            if outages:
                worst = schedule.place(frame.done_hi + c.QUEUE_READY_NS, 2 * c.QUEUE_WORDS)
                finish = None if worst is None else worst[-1][0] + fragment_span(worst[-1][1])
            recoveries = self.recoveries.get((segment.index, output), [])
            if any(start <= (finish if finish is not None else end) for start, stop in outages) \
                    or any(start - MAX_COPY_NS <= frame.done_hi and frame.commit.time <= recovered
                           for start, recovered in recoveries):
                self.count(segment, c.out_counter(output, c.C_OUT_CF_DROPPED), certain=False)
                unsure = True
                continue
            if not later and (finish is None or finish >= end):
                self.count(segment, c.out_counter(output, c.C_OUT_CF_DROPPED), certain=False)
                unsure = True
                continue
            if decision is not None:
                self.result.fail(where, frame.label, "control frame",
                                 "delivered (queue had %d words free for %d)" % (decision[1], decision[0]), "missing")
                continue
            if bound <= c.QUEUE_WORDS:
                self.result.fail(where, frame.label, "control frame", "delivered (queue can hold %d words)" % bound,
                                 "missing")
                continue
            self.count(segment, c.out_counter(output, c.C_OUT_CF_DROPPED))
            self.result.passed += 1
        if frame.mask == 0 and not frame.no_destination:
            unsure = True
        if frame.no_destination:
            self.count(segment, c.port_counter(port, c.C_PORT_NO_DEST), certain=frame.mask_certain)
        elif taken:
            self.count(segment, c.port_counter(port, c.C_PORT_FORWARDED))
        elif unsure:
            self.count(segment, c.port_counter(port, c.C_PORT_FORWARDED), certain=False)
            self.count(segment, c.port_counter(port, c.C_PORT_NO_QUEUE), certain=False)
        else:
            self.count(segment, c.port_counter(port, c.C_PORT_NO_QUEUE))

    # ------------------------------------------------------------------------
    # Control frames from link partners
    # ------------------------------------------------------------------------
    def _reassemble(self):
        cfrx = {}
        for record in self.records("cfrx"):
            if record.stim_line in cfrx:
                self.result.fail("link %d" % record.link, "log:%d" % record.line, "cfrx", "one record",
                                 "second for stim:%d" % record.stim_line)
            cfrx[record.stim_line] = record
        lines = {spec.line: spec for spec in self.stimulus.fragments}
        for line, record in cfrx.items():
            if line not in lines or lines[line].link != record.link:
                self.result.fail("link %d" % record.link, "log:%d" % record.line, "cfrx", "a frag line",
                                 "stim:%d" % line)
        outages = self.model._disturbances()
        for link in range(c.LINKS):
            fragments = [spec for spec in self.stimulus.fragments if spec.link == link]
            state = None                    # [segment, specs, t_rx list, bytes, first unsure, any unsure]
            previous_sim = None

            # A register write takes the link down somewhere in its landing window
            windows = [(start - c.LANDING_SPREAD_NS, start) for start, duration in outages[link] if not duration]
            for spec in fragments:
                where = "link %d" % link
                record = cfrx.get(spec.line)
                if record is None:
                    if spec.time_ns + 100000 < self.stimulus.end_ns and not self._link_disturbed(link, spec.time_ns):
                        self.result.fail(where, "stim:%d" % spec.line, "cfrx", "present", "missing")
                    continue
                segment = self.model.segments[record.segment]
                sim = segment.epoch_ns + record.time
                if sim < spec.time_ns - TIME_TOLERANCE_NS:
                    self.result.fail(where, "stim:%d" % spec.line, "cfrx", "at or after %d" % spec.time_ns,
                                     text(sim))
                if state is not None and (state[0] is not segment or
                                          any(previous_sim < start <= sim for start, _ in outages[link])):
                    self._reassembly_end(link, state, "aborted")
                    state = None
                previous_sim = sim
                t_rx = self.model.arrival(link, record)
                if t_rx is None or self.model.segment_of(sim) is not segment:
                    continue
                unsure = any(low < sim + c.SYMBOL_NS * (spec.count + 2) and sim <= high for low, high in windows)
                self.touch(segment, t_rx)
                self.count(segment, c.link_counter(link, c.C_LINK_FRAGMENT), certain=not unsure)
                # A fragment without bytes carries no start-of-frame to the reassembly
                if spec.count == 0:
                    continue
                data = bytearray(self.stimulus.control[spec.ident].data()[spec.offset:spec.offset + spec.count])
                if spec.flip is not None:
                    data[spec.flip] ^= 0x01
                abort = spec.count > c.FRAGMENT_MAX or spec.code_err is not None or spec.end == "abort"
                if spec.start == "first":
                    if state is not None:
                        self._reassembly_end(link, state, "sequence")
                    state = [segment, [], [], bytearray(), unsure, False]
                    self.reasm_writes.setdefault((segment.index, link), []).append([t_rx, None, None])
                elif state is None:
                    self.count(segment, c.lctl_counter(link, c.C_LCTL_SEQUENCE), certain=not unsure)
                    continue
                state[5] = state[5] or unsure
                state[1].append(spec)
                state[2].append(t_rx)
                state[3] += data
                if abort:
                    self._reassembly_end(link, state, "aborted")
                    state = None
                elif spec.end == "last":
                    self._reassembly_end(link, state, "last")
                    state = None
            if state is not None and state[0].end_ns is not None:
                self._reassembly_end(link, state, "aborted")

    def _link_disturbed(self, link, time_ns):
        return any(start - 1000 <= time_ns <= start + max(duration, LINK_REALIGN_NS)
                   for start, duration in self.model._disturbances()[link]) \
            or any(event.kind in CORE_RESETS and event.time_ns - 1000 <= time_ns <= event.time_ns + 500000
                   for event in self.stimulus.events)

    def _reassembly_end(self, link, state, how):
        """Close a reassembled frame.

        A frame with a fragment that a loss in a landing window can reach
        may have been cut there, so it may be sent or not and its counts are
        uncertain. Its abort is certain only when its first fragment was
        surely received.
        """
        segment, specs, times, data, first_unsure, unsure = state
        writes = self.reasm_writes.get((segment.index, link))
        if writes and writes[-1][1] is None:
            writes[-1][1] = times[-1] + c.SYMBOL_NS * (specs[-1].count + 1) + c.REASM_DONE_LATE_NS
        if how == "aborted":
            self.count(segment, c.lctl_counter(link, c.C_LCTL_ABORTED), certain=not first_unsure)
            return
        if how == "sequence":
            self.count(segment, c.lctl_counter(link, c.C_LCTL_SEQUENCE), certain=not unsure)
            return
        if unsure:
            self.count(segment, c.lctl_counter(link, c.C_LCTL_ABORTED), certain=False)
        data = bytes(data)
        status = set()
        if not c.ETH_MIN <= len(data) <= c.ETH_MAX:
            status.add("length")
        if not fcs_good(data):
            status.add("fcs")
        end = times[-1] + c.SYMBOL_NS * (specs[-1].count + 1)

        # The length check decides before the FCS, as in the reassembly
        if "length" in status:
            self.count(segment, c.lctl_counter(link, c.C_LCTL_LENGTH), certain=not unsure)
            return
        if status:
            self.count(segment, c.lctl_counter(link, c.C_LCTL_FCS), certain=not unsure)
            return
        frame = LinkFrame(link=link, ident=specs[0].ident, data=data, fragments=list(specs), segment=segment,
                          stamp=int(times[0]) & c.COUNT_MASK, first=times[0], end=end, status={"good"})
        local_end = self.local_end(segment)
        frame.live = (end + LINK_DRAIN_NS < local_end or segment.end_ns is None) and not unsure
        writes[-1][2] = frame
        try:
            frame.port = self.settings.link_port(segment, link, end, end + c.REASM_DONE_LATE_NS)
        except Ambiguous:
            frame.port_certain = False
        self.link_frames.append(frame)

    def _check_transmit_outages(self):
        """Each side reset stops the transmitters of its side once, as it lands, for at most SIDE_TX_DOWN_NS."""
        if not self.decode:
            return
        windows = {}
        down = {}
        for record in self.log.records:
            key = (record.segment, record.link)
            if record.kind == "txdown":
                down[key] = record.time
            elif record.kind == "txup" and key in down:
                windows.setdefault(key, []).append((down.pop(key), record.time))
        for key, time in down.items():
            windows.setdefault(key, []).append((time, None))
        landings = self.model.landings()
        for event in self.stimulus.events:
            if event.kind != "reset_side":
                continue
            low, high = landings[id(event)]
            segment = self.model.segment_of(low)
            if segment is None or segment is not self.model.segment_of(high + c.SIDE_TX_DOWN_NS):
                continue
            low, high = segment.local(low), segment.local(high) + TX_DOWN_LATE_NS
            for output in (c.LEFT_LINKS if event.side == "left" else c.RIGHT_LINKS):
                found = [(start, stop) for start, stop in windows.get((segment.index, output), [])
                         if low <= start <= high]
                good = len(found) == 1 and found[0][1] is not None and found[0][1] - found[0][0] <= c.SIDE_TX_DOWN_NS
                self.result.check(good, "out %d" % output, "stim:%d" % event.line, "transmit outage",
                                  "one from %s..%s, %d ns at most" % (text(low), text(high), c.SIDE_TX_DOWN_NS),
                                  ", ".join("%s..%s" % (text(start), text(stop) if stop is not None else "end")
                                            for start, stop in found) or "none")
                if found and found[0][1] is not None:
                    self.stats.setdefault("tx_outages", []).append((found[0][0] - low, found[0][1] - found[0][0]))

    def _check_mac_resets(self):
        """Pair every CTRL.mac_reset write with its macreset record."""
        records = self.records("macreset")
        for segment in self.model.segments:
            writes = self.settings.of(segment)["mac_resets"]
            found = [record for record in records if record.segment == segment.index]
            resets = []
            for number, (low, high, line) in enumerate(writes):
                label = "stim:%d" % line
                if number >= len(found):
                    self.result.fail("mac_tx_clk", label, "macreset", "asserted", "missing")
                    self.mac_windows.setdefault(segment.index, []).append(
                        (low + c.MAC_RESET_EARLY_NS, high + c.MAC_RESET_LATE_NS, label))
                    continue
                record = found[number]
                self.result.check(low + c.MAC_RESET_EARLY_NS <= record.time <= high + c.MAC_RESET_LATE_NS,
                                  "mac_tx_clk", label, "reset start",
                                  "%s..%s" % (text(low + c.MAC_RESET_EARLY_NS), text(high + c.MAC_RESET_LATE_NS)),
                                  text(record.time))
                self.result.check(record.until - record.time == c.MAC_RESET_NS, "mac_tx_clk", label,
                                  "reset length", "%d ns" % c.MAC_RESET_NS, text(record.until - record.time) + " ns")
                resets.append((record.time, record.until, label))
            for record in found[len(writes):]:
                self.result.fail("mac_tx_clk", "log:%d" % record.line, "macreset", "no reset", text(record.time))
            self.mac_resets[segment.index] = resets

    def _transmit(self):
        self._check_mac_resets()
        sent = {}
        for record in self.records("ethtx"):
            sent.setdefault((record.segment, record.port), []).append(record)
        candidates = {}
        for frame in self.link_frames:
            if frame.lost:
                continue
            ports = [frame.port] if frame.port_certain else list(range(c.PORTS))
            frame.key = identity(frame.data)
            for port in ports:
                candidates.setdefault((frame.segment.index, port), {}).setdefault(frame.link, []).append(frame)
        for key in sorted(set(sent) | set(candidates)):
            segment = self.model.segments[key[0]]
            records = sorted(sent.get(key, []), key=lambda record: (record.time, record.index))
            self._match_port(segment, key[1], records, candidates.get(key, {}))
        for record in self.records("ethfault"):
            self.result.fail("port %d" % record.port, "log:%d" % record.line, "line", "no fault",
                             "%s at %s" % (record.what, text(record.time)))
        self._settle_link_frames()

    def _match_port(self, segment, port, records, per_link):
        where = "port %d" % port
        pointers = {link: 0 for link in per_link}
        matched = []
        resets = self.mac_resets.get(segment.index, [])
        cuts = []
        bursts = []

        # A core reset cuts a frame on the pins as CTRL.mac_reset does
        cutters = list(resets)
        if segment.end_ns is not None:
            cutters.append((self.local_end(segment), None, "core reset"))
        for record in records:
            self.touch(segment, record.time)
            begin = wire_begin(record)
            finish = wire_end(record)
            burst = preamble_only(record)
            cut_by = next((reset for reset in cutters if begin <= reset[0] + c.MAC_CUT_NS and finish > reset[0]),
                          None)

            # A frame whose last byte left inside the stopping time is whole
            if cut_by is not None and finish <= cut_by[0] + c.MAC_CUT_NS \
                    and self._whole_next(record, per_link, pointers):
                cut_by = None
            if cut_by is not None:
                if burst:
                    bursts.append((record, cut_by, self._burst_candidates(per_link, pointers)))
                else:
                    self._cut_record(segment, port, record, per_link, pointers, cut_by)
                cuts.append((record, cut_by))
                continue
            key = identity(record.payload)
            found = None
            for link, queue in per_link.items():
                for index in range(pointers[link], min(len(queue), pointers[link] + SEARCH_AHEAD)):
                    frame = queue[index]
                    if frame.sent is not None:
                        continue
                    if frame.key == key or (frame.damaged_tx and index == pointers[link]
                                            and len(frame.data) == record.count):
                        exact = self._expected_tx(frame, record)[0] == record.payload
                        rank = (not exact, frame.end)
                        if found is None or rank < found[0]:
                            found = (rank, link, index, frame)
                        break
            if found is None:
                self.result.fail(where, "log:%d" % record.line, "frame", "a reassembled control frame",
                                 "unknown, %d bytes at %s" % (record.count, text(record.time)))
                continue
            _, link, index, frame = found
            pointers[link] = index + 1
            frame.sent = record
            matched.append((record, frame))
            self._check_tx(segment, port, record, frame)

        for record, reset, candidates in bursts:
            self._cut_burst(segment, port, record, reset, candidates)

        # Gap, round-robin order and waiting
        previous = None
        for number, (record, frame) in enumerate(matched):
            start = record.time - c.RGMII_BYTE_NS * record.preamble
            if previous is not None:
                end = previous.time + c.RGMII_BYTE_NS * (previous.count + 1)
                self.result.check(start - end >= c.RGMII_BYTE_NS * c.IFG_BYTES - TIME_TOLERANCE_NS, where,
                                  frame.label, "inter-frame gap", ">= 96 ns", text(start - end) + " ns")
            previous = record
            ready = frame.end + c.REASM_DONE_LATE_NS + c.ARB_START_NS + c.FWD_WORD_NS * words_of(len(frame.data)) \
                + c.TX_START_LATE_NS
            if any(frame.end + c.REASM_DONE_EARLY_NS <= release and start >= on for on, release, _ in resets):
                continue
            if start > ready:
                explained = Fraction(0)
                for other_record, other in reversed(matched[max(0, number - 64):number]):
                    other_start = other_record.time - c.RGMII_BYTE_NS * other_record.preamble
                    copy = c.FWD_WORD_NS * words_of(len(other.data)) + c.TX_START_LATE_NS
                    if other_start + c.RGMII_BYTE_NS * (other_record.count + 1 + other_record.preamble
                                                        + c.IFG_BYTES) > ready:
                        explained += c.RGMII_BYTE_NS * (other_record.preamble + other_record.count + 1
                                                        + c.IFG_BYTES) + copy
                    elif other_start > frame.end:
                        explained += copy
                self.result.check(start - ready <= explained, where, frame.label, "wait",
                                  "<= %s ns behind other frames" % text(explained),
                                  "%s ns" % text(start - ready))
        self._restart(segment, port, matched, cuts, per_link, resets)

        # A reset whose record is missing still cuts a frame that spans its whole window
        for earliest, latest, label in self.mac_windows.get(segment.index, []):
            for record, frame in matched:
                begin = record.time - c.RGMII_BYTE_NS * record.preamble
                finish = record.time + c.RGMII_BYTE_NS * (record.count + 1)
                if begin < earliest and finish > latest + c.MAC_CUT_NS:
                    self.result.fail(where, frame.label, "cut at " + label, "cut without FCS",
                                     "whole, %d bytes" % record.count)
        for number, (record, frame) in enumerate(matched):
            following = next((later for later in matched[number + 1:] if later[1].link == frame.link), None)
            if following is None:
                continue
            # A link whose earlier frame took its turn in between waits for the next round
            served = {other.link for other_record, other in matched[number + 1:]
                      if other_record.time < following[0].time}
            for other_record, other in matched[number + 1:]:
                if other.link == frame.link or other.link in served:
                    continue
                if other_record.time > following[0].time \
                        and other.end + c.REASM_DONE_LATE_NS <= frame.end + c.REASM_DONE_EARLY_NS:
                    self.result.fail(where, other.label, "round-robin", "ahead of link %d's next frame" % frame.link,
                                     "after %s" % following[1].label)
                    break

    def _cut_record(self, segment, port, record, per_link, pointers, reset):
        """A frame on the pins when CTRL.mac_reset or a core reset asserts: cut short, never sent again."""
        where = "port %d" % port
        on, release, label = reset
        found = None
        for link, queue in per_link.items():
            index = pointers[link]
            while index < len(queue) and queue[index].sent is not None:
                index += 1
            expected = self._expected_tx(queue[index], record)[0] if index < len(queue) else b""
            if record.payload and expected.startswith(record.payload):
                found = (link, index, queue[index])
                break
        if found is None:
            self.result.fail(where, "log:%d" % record.line, "cut frame",
                             "a prefix of the next frame of a link" if record.payload else "cut after its SFD",
                             "%d bytes at %s" % (record.count, text(record.time)))
            return
        link, index, frame = found
        pointers[link] = index + 1
        frame.sent = record
        frame.cut = label
        finish = record.time + c.RGMII_BYTE_NS * (record.count + 1)
        self.result.check(finish <= on + c.MAC_CUT_NS, where, frame.label, "cut at " + label,
                          "last byte by %s" % text(on + c.MAC_CUT_NS), text(finish))
        self.result.check(record.count < len(frame.data) and record.er_at < 0, where, frame.label,
                          "cut without FCS", "under %d bytes" % len(frame.data), "%d bytes" % record.count)
        self.count(segment, c.lctl_counter(frame.link, c.C_LCTL_GOOD))
        self.stats.setdefault("mac_cuts", []).append((port, label, frame.label, record.count))

    @staticmethod
    def _whole_next(record, per_link, pointers):
        """record holds every byte of the next unsent frame of some link."""
        key = identity(record.payload)
        for link, queue in per_link.items():
            for index in range(pointers[link], min(len(queue), pointers[link] + SEARCH_AHEAD)):
                if queue[index].sent is None:
                    if queue[index].key == key:
                        return True
                    break
        return False

    @staticmethod
    def _burst_candidates(per_link, pointers):
        """The next frame of every link, one of which heads the transmit FIFO."""
        found = []
        for link, queue in per_link.items():
            index = pointers[link]
            while index < len(queue) and queue[index].sent is not None:
                index += 1
            if index < len(queue):
                found.append(queue[index])
        return found

    def _cut_burst(self, segment, port, record, reset, candidates):
        """Preamble bytes, perhaps with the SFD, and no frame byte: a cut frame of its own.

        Such a burst carries nothing that names its frame. The frame is the
        one among the links' next frames at the burst that is never sent
        afterwards. When several are never sent, the earliest reassembled
        is taken and the pairing is counted as undecided.
        """
        where = "port %d" % port
        on, release, label = reset
        unsent = sorted((frame for frame in candidates if frame.sent is None), key=lambda frame: frame.end)
        if not unsent:
            self.result.fail(where, "log:%d" % record.line, "preamble-only burst",
                             "a frame of a link never sent again", "every candidate sent")
            return
        if len(unsent) > 1:
            self.result.skip("preamble-only burst pairing")
        frame = unsent[0]
        frame.sent = record
        frame.cut = label
        finish = wire_end(record)
        self.result.check(finish <= on + c.MAC_CUT_NS, where, frame.label, "cut at " + label,
                          "last byte by %s" % text(on + c.MAC_CUT_NS), text(finish))
        self.result.check(1 <= record.preamble <= c.PREAMBLE_BYTES and record.er_at < 0, where, frame.label,
                          "preamble-only burst", "1 to 7 x 55, no TX_ER",
                          "%d x 55, TX_ER at %d" % (record.preamble, record.er_at))
        self.count(segment, c.lctl_counter(frame.link, c.C_LCTL_GOOD))
        self.stats.setdefault("mac_bursts", []).append((port, label, frame.label, record.preamble,
                                                         record.sfd == c.SFD_BYTE))

    def _restart(self, segment, port, matched, cuts, per_link, resets):
        """No frame starts inside a mac_tx_clk reset, and a frame surely in the FIFO leaves in its first cycle after."""
        where = "port %d" % port
        cut_by = {id(record): reset[2] for record, reset in cuts}
        order = self._send_order(matched, cuts, per_link)
        bounds = self._commit_bounds(segment, port, order)
        for on, release, label in resets:
            restart = release + c.MAC_RESTART_SFD_NS
            first_byte = restart - c.RGMII_BYTE_NS * c.PREAMBLE_BYTES
            after = [index for index, (record, _) in enumerate(order)
                     if record.time > on and cut_by.get(id(record)) != label]
            following = min((other[0] for other in resets if other[0] > on), default=None)
            for index in after:
                record, frame = order[index]
                if following is not None and record.time > following:
                    break
                self.result.check(wire_begin(record) >= first_byte, where, self._tx_label(record, frame),
                                  "start after " + label, "SFD at or after %s" % text(restart), text(record.time))
            if not after:
                continue

            # The transmitter is idle after the release, so a frame whose start
            # latency has run out by the restart waits only for the reset
            record, frame = order[after[0]]
            bound = bounds[after[0]]
            if bound is not None and bound + TX_IDLE_START_NS <= first_byte:
                self.result.check(wire_begin(record) == first_byte, where, self._tx_label(record, frame),
                                  "first frame after " + label, "SFD at %s" % text(restart), text(record.time))
                self.stats.setdefault("mac_restarts", []).append((port, label, self._tx_label(record, frame),
                                                                  record.time - release))
                continue
            self.result.skip("first frame after a MAC reset not surely in the transmit FIFO")
            if bound is not None:
                latest = bound + TX_IDLE_START_NS
                self.result.check(wire_begin(record) <= latest, where, self._tx_label(record, frame),
                                  "first frame after " + label, "first preamble byte by %s" % text(latest),
                                  text(wire_begin(record)))

    @staticmethod
    def _tx_label(record, frame):
        return frame.label if frame is not None else "log:%d" % record.line

    @staticmethod
    def _send_order(matched, cuts, per_link):
        """Every record of a port in time order with its frame, None where no frame was paired."""
        frame_of = {id(record): frame for record, frame in matched}
        for queue in per_link.values():
            for frame in queue:
                if frame.cut is not None and frame.sent is not None:
                    frame_of[id(frame.sent)] = frame
        records = [record for record, _ in matched] + [record for record, _ in cuts]
        return [(record, frame_of.get(id(record))) for record in sorted(records, key=wire_begin)]

    def _commit_bounds(self, segment, port, order):
        """Latest copy end of every frame of a port, in the order it sent them, None where unknown.

        The arbiter copies a port's frames in the order they leave, so each
        bound follows from the one before it. A frame that never left may
        have been copied in between unless a later frame of its link came
        before, and it is counted whole. The first preamble byte of a frame
        on the pins bounds its own copy end, which keeps the chain from
        growing. A frame waits for room in the transmit FIFO until frames
        ahead of it have left.
        """
        unsent = [frame for frame in self.link_frames if frame.segment is segment and frame.sent is None
                  and (frame.port == port or not frame.port_certain)]
        bounds = []
        previous = Fraction(-10 ** 12)
        copied = {}                                     # link -> end of its latest frame copied
        held = []                                       # (freed by, words) of every frame copied
        for record, frame in order:
            if frame is None:
                bounds.append(None)
                previous = None
                continue
            words = words_of(len(frame.data))
            between = []
            while True:
                bound = self._copy_bound(previous, frame, words, between, held)
                more = [other for other in unsent if other not in between and bound is not None
                        and other.end > copied.get(other.link, Fraction(-10 ** 12))
                        and other.end + c.REASM_DONE_EARLY_NS < bound]
                if not more:
                    break
                between += more
            bounds.append(bound)
            anchor = wire_begin(record) - TX_FIRST_START_NS
            previous = anchor if bound is None else min(bound, anchor)
            copied[frame.link] = max(copied.get(frame.link, frame.end), frame.end)
            freed = wire_end(record) + c.TX_FREE_LAG_NS + (c.MAC_CUT_NS if frame.cut is not None else 0)
            held.append((freed, words))
        return bounds

    @staticmethod
    def _copy_bound(previous, frame, words, between, held):
        """Latest copy end of frame after the one before it ended by previous, or None."""
        if previous is None:
            return None
        extra = sum(words_of(len(other.data)) for other in between)
        waiting = words + extra
        if waiting > c.TX_FIFO_WORDS:
            return None

        # Room in the transmit FIFO comes as the frames ahead are released
        room = previous
        for freed in sorted({free_at for free_at, _ in held if free_at > previous}):
            if sum(count for free_at, count in held if free_at > room) + waiting <= c.TX_FIFO_WORDS:
                break
            room = freed
        ready = max([frame.end] + [other.end for other in between]) + c.REASM_DONE_LATE_NS + c.ARB_START_NS
        start = max(previous + ARB_TURN_NS, ready, room + c.FWD_WORD_NS)
        return start + sum(c.FWD_WORD_NS * words_of(len(other.data)) + ARB_TURN_NS for other in between) \
            + c.FWD_WORD_NS * words

    def _expected_tx(self, frame, record):
        residence = (int(record.time) - frame.stamp) & c.COUNT_MASK
        source = frame.damaged_tx[0] if frame.damaged_tx else frame.data
        error = bool(frame.damaged_tx and frame.damaged_tx[1])
        return corrected(source, residence, ptp_flags(frame.data)), error

    def _check_tx(self, segment, port, record, frame):
        where = "port %d" % port
        expected, error = self._expected_tx(frame, record)
        self.result.check(record.preamble == c.PREAMBLE_BYTES and record.sfd == c.SFD_BYTE, where, frame.label,
                          "preamble", "7 x 55 d5", "%d x 55 %02x" % (record.preamble, record.sfd))
        er_expected = record.preamble + record.count if error else -1
        self.result.check(record.er_at == er_expected, where, frame.label, "TX_ER", er_expected, record.er_at)
        if record.payload == expected:
            self.result.passed += 1
        else:
            at = next((index for index in range(min(len(expected), len(record.payload)))
                       if expected[index] != record.payload[index]), min(len(expected), len(record.payload)))
            self.result.fail(where, frame.label, "bytes from %d" % at, expected[at:at + 8].hex(),
                             record.payload[at:at + 8].hex())
        earliest = frame.end + c.REASM_DONE_EARLY_NS + c.FWD_WORD_NS * words_of(len(frame.data)) \
            + c.TX_START_EARLY_NS
        start = record.time - c.RGMII_BYTE_NS * record.preamble
        self.result.check(start >= earliest - TIME_TOLERANCE_NS, where, frame.label, "transmit start",
                          "at or after %s" % text(earliest), text(start))
        self.count(segment, c.port_counter(port, c.C_PORT_TX_SENT))
        self.count(segment, c.port_counter(port, c.C_PORT_TX_BYTES), record.count)
        if record.er_at >= 0:
            self.count(segment, c.port_counter(port, c.C_PORT_TX_ER))
        if ptp_flags(frame.data)[0]:
            self.count(segment, c.port_counter(port, c.C_PORT_TX_PTP))
        self.count(segment, c.lctl_counter(frame.link, c.C_LCTL_GOOD))
        self.stats["port_tx"][port][0] += 1
        self.stats["port_tx"][port][1] += record.count

    def _settle_link_frames(self):
        for frame in self.link_frames:
            if frame.sent is not None:
                continue
            segment = frame.segment
            if frame.lost:
                self.count(segment, c.lctl_counter(frame.link, c.C_LCTL_GOOD))
                continue
            later = [other for other in self.link_frames if other.link == frame.link and other.segment is segment
                     and other.end < frame.end and other.sent is not None
                     and other.sent.time > frame.first]
            bound = words_of(len(frame.data)) + sum(words_of(len(other.data)) for other in later)
            if not frame.live or not frame.port_certain:
                for k in (c.C_LCTL_GOOD, c.C_LCTL_NO_ROOM):
                    self.count(segment, c.lctl_counter(frame.link, k), certain=False)
                continue
            if bound <= c.REASM_WORDS:
                self.result.fail("link %d" % frame.link, frame.label, "control frame",
                                 "sent on port %d (buffer can hold %d words)" % (frame.port, bound), "missing")
                continue
            self.count(segment, c.lctl_counter(frame.link, c.C_LCTL_NO_ROOM))
            self.result.passed += 1

    # ------------------------------------------------------------------------
    # RAM errors in the control-frame buffers
    # ------------------------------------------------------------------------
    def _hit(self, where, line, low, high, writes, header):
        """Frame whose write takes an injection landing in [low, high].

        writes are (start, end, frame) of every frame written to the buffer,
        frame None for one that is aborted.  An injection that lands while a
        frame is written is reported, because the word it takes is not known.
        """
        writes = sorted(writes, key=lambda item: item[0])
        for start, end, frame in writes:
            if start <= high and end >= low:
                self.result.fail(where, "stim:%d" % line, "injection", "landing between frames",
                                 "lands while a frame is written")
                return None
        for start, end, frame in writes:
            if start > high and (frame is not None or not header):
                return frame
        return None

    def _inject(self, segment, target, unit):
        found = self.injections(segment, target, unit)
        return [(low, high, inject_bits(value), bool(value >> 8 & 1), line) for low, high, value, line in found]

    def _inject_receive(self):
        for segment in self.model.segments:
            for port in range(c.PORTS):
                injections = self._inject(segment, c.INJECT_RX_FIFO, port)
                if not injections:
                    continue
                frames = [frame for frame in self.rx_frames if frame.live and frame.segment is segment
                          and frame.spec.port == port and frame.classes != {"ignored"}]
                writes = [(frame.sfd, frame.end + c.RX_COMMIT_LATE_NS, frame if frame.stamp is not None else None)
                          for frame in frames]
                for low, high, bits, header, line in injections:
                    frame = self._hit("port %d" % port, line, low, high + RX_INJECT_EXTRA_NS, writes, header)
                    if frame is None or not bits:
                        continue
                    if header:
                        frame.damaged = "lost"
                        self.count(segment, c.port_counter(port, c.C_PORT_RX_FLUSH))
                        for other in frames:
                            if other is not frame and other.stamp is not None \
                                    and frame.commit.time <= other.commit.time <= frame.commit.time + 2000:
                                other.flushed_maybe = True
                        continue
                    data, parity, changed = damage(frame.data, 0, bits)
                    if parity:
                        self.count(segment, c.port_counter(port, c.C_PORT_RX_PARITY))
                    if parity or changed:
                        frame.damaged = "fcs"
                        try:
                            mask = self.settings.destination(segment, port, data, frame.commit.time,
                                                             frame.commit.time + c.FWD_DECIDE_NS)
                            frame.damaged_mask = mask
                        except Ambiguous:
                            mask = 0
                        # A frame read with bad parity counts as such even where its
                        # address, damaged or not, has no destination. Two bits in
                        # one byte pass the parity check and leave the lookup to judge.
                        if mask is None:
                            frame.damaged = "lost"
                            self.count(segment, c.port_counter(port, c.C_PORT_FWD_FCS if parity
                                                               else c.C_PORT_NO_DEST))

    def _inject_queues(self):
        for segment in self.model.segments:
            for output in range(c.OUTPUTS):
                injections = self._inject(segment, c.INJECT_QUEUE, output)
                if not injections:
                    continue
                frames = [frame for frame in self.rx_frames if frame.mask is not None and frame.segment is segment
                          and frame.mask >> output & 1 and not frame.damaged]
                writes = [(frame.commit.time + c.FWD_START_EARLY_NS, frame.done_hi, frame) for frame in frames]
                for low, high, bits, header, line in injections:
                    frame = self._hit("out %d" % output, line, low, high, writes, header)
                    if frame is None or not bits:
                        continue
                    if header:
                        frame.flushed_queue.add(output)
                        self.count(segment, c.out_counter(output, c.C_OUT_CF_FLUSH))
                        continue
                    data, parity, changed = damage(frame.data, 0, bits)
                    if parity:
                        self.count(segment, c.lctl_counter(output, c.C_LCTL_QUEUE_PARITY))
                    if parity or changed:
                        frame.damaged_queue[output] = (data, parity)

    def _inject_links(self):
        for segment in self.model.segments:
            for link in range(c.LINKS):
                injections = self._inject(segment, c.INJECT_REASM, link)
                writes = [(start, end, frame) for start, end, frame in self.reasm_writes.get((segment.index, link), [])]
                for low, high, bits, header, line in injections:
                    frame = self._hit("link %d" % link, line, low, high, writes, header)
                    if frame is None or not bits:
                        continue
                    if header:
                        frame.lost = "flush"
                        self.count(segment, c.lctl_counter(link, c.C_LCTL_FLUSH))
                        continue
                    _, parity, changed = damage(frame.data, 0, bits)
                    if parity:
                        self.count(segment, c.lctl_counter(link, c.C_LCTL_PARITY))
                    if parity or changed:
                        frame.lost = "fcs"
                        self.count(segment, c.lctl_counter(link, c.C_LCTL_COPY_FCS))
            for port in range(c.PORTS):
                injections = self._inject(segment, c.INJECT_TX_FIFO, port)
                if not injections:
                    continue
                frames = [frame for frame in self.link_frames if frame.segment is segment and frame.port == port
                          and not frame.lost]
                writes = [(frame.end + c.REASM_DONE_EARLY_NS,
                           frame.end + c.REASM_DONE_LATE_NS + c.ARB_START_NS
                           + c.FWD_WORD_NS * words_of(len(frame.data)), frame) for frame in frames]
                for low, high, bits, header, line in injections:
                    frame = self._hit("port %d" % port, line, low, high, writes, header)
                    if frame is None or not bits:
                        continue
                    if header:
                        frame.lost = "flush"
                        self.count(segment, c.port_counter(port, c.C_PORT_TX_FLUSH))
                        continue
                    data, parity, changed = damage(frame.data, 0, bits)
                    if parity:
                        self.count(segment, c.port_counter(port, c.C_PORT_TX_PARITY))
                    frame.damaged_tx = (data, parity)

    # ------------------------------------------------------------------------
    # Receive counters and the reads at the end
    # ------------------------------------------------------------------------
    def _receive_counters(self):
        for frame in self.rx_frames:
            if not frame.live or frame.segment is None:
                continue
            segment, port = frame.segment, frame.spec.port
            if frame.stamp is None:
                continue
            self.count(segment, c.port_counter(port, c.C_PORT_RX_GOOD))
            self.count(segment, c.port_counter(port, c.C_PORT_RX_BYTES), len(frame.data))
            if ptp_flags(frame.data)[0]:
                self.count(segment, c.port_counter(port, c.C_PORT_RX_PTP))
            self.stats["port_rx"][port][0] += 1
            self.stats["port_rx"][port][1] += len(frame.data)

    def _reads(self):
        indices = set(c.eth_counter_indices())
        reads = [op for op in self.stimulus.host if op.kind == "read"]
        logged = self.log.of_kind("read")
        for number, op in enumerate(reads):
            index = op.address - c.REG_COUNTER_BASE
            if index not in indices or number >= len(logged) or op.expect is not None:
                continue
            record = logged[number]
            segment = self.model.segment_of(op.time_ns)
            if segment is None or record.value != op.address:
                continue
            if segment.local(op.time_ns) < self.activity[segment.index] + c.ETH_DRAIN_NS:
                self.result.skip("counter read within the drain time of activity")
                continue
            high = self._is_high_word(index)
            counter = self.counters[segment.index].get(index - 1 if high else index, Counter())
            low_value, high_value = counter.low, counter.low + counter.extra
            if high:
                good = low_value >> 32 <= record.data <= high_value >> 32
                wanted = "%d" % (low_value >> 32) if not counter.extra else "%d..%d" % (low_value >> 32,
                                                                                      high_value >> 32)
            else:
                good = low_value <= record.data <= high_value if high_value < 1 << 32 else True
                wanted = "%d" % low_value if not counter.extra else "%d..%d" % (low_value, high_value)
            self.result.check(good, "host", "stim:%d" % op.line, "counter %d" % index, wanted, record.data)

    @staticmethod
    def _is_high_word(index):
        if index >= c.COUNTER_PORT_BASE:
            return (index - c.COUNTER_PORT_BASE) % c.COUNTER_PORT_STRIDE in {k + 1 for k in c.PORT_WIDE_COUNTERS}
        return False

    # ------------------------------------------------------------------------
    # Record of the run
    # ------------------------------------------------------------------------
    def _summary(self):
        lines = self.result.records
        for port in range(c.PORTS):
            frames = [frame for frame in self.rx_frames if frame.spec.port == port and frame.sfd is not None]
            if not frames:
                continue
            first = min(frame.segment.epoch_ns + frame.sfd for frame in frames)
            last = max(frame.segment.epoch_ns + frame.end for frame in frames)
            offered = sum(len(frame.data) + c.PREAMBLE_BYTES + 1 for frame in frames)
            span = max(last - first, 1)
            committed = self.stats["port_rx"][port]
            lines.append("eth port %d receive: %d frames offered, %.1f Mb/s on the line with preamble, "
                         "%d good frames committed (%d bytes, %.1f Mb/s)"
                         % (port, len(frames), 8000 * offered / span, committed[0], committed[1],
                            8000 * committed[1] / span))
        for port in range(c.PORTS):
            frames, size = self.stats["port_tx"][port]
            times = [self.sim_of(record) for record in self.records("ethtx") if record.port == port]
            if times:
                span = max(max(times) - min(times), 1)
                lines.append("eth port %d transmit: %d frames, %d bytes, %.1f Mb/s"
                             % (port, frames, size, 8000 * size / span))
        for port, label, frame, count in self.stats.get("mac_cuts", []):
            lines.append("mac reset %s: port %d cut %s after %d bytes" % (label, port, frame, count))
        for port, label, frame, preamble, sfd in self.stats.get("mac_bursts", []):
            lines.append("mac reset %s: port %d cut %s before its first byte, %d preamble bytes%s on the pins"
                         % (label, port, frame, preamble, " and the SFD" if sfd else ""))
        for port, label, frame, delay in self.stats.get("mac_restarts", []):
            lines.append("mac reset %s: port %d sent %s with its SFD %s ns after the release"
                         % (label, port, frame, text(delay)))
        delivered = [(output, self.stats["link_frames"][output], self.stats["link_bytes"][output])
                     for output in range(c.OUTPUTS) if self.stats["link_frames"][output]]
        if delivered:
            lines.append("control frames into links: " + ", ".join("out %d %d frames %d bytes" % item
                                                                  for item in delivered))
        if self.stats.get("started_unseen"):
            lines.append("control frames started while their sink was held: %d" % self.stats["started_unseen"])
        names = {c.C_PORT_RX_FCS: "fcs/rx_er", c.C_PORT_RX_RUNT: "runt", c.C_PORT_RX_OVERSIZE: "oversize",
                 c.C_PORT_RX_FULL: "rx fifo full", c.C_PORT_NO_DEST: "no destination",
                 c.C_PORT_NO_QUEUE: "no queue", c.C_PORT_FWD_FCS: "fcs in forwarder"}
        for segment in self.model.segments:
            counters = self.counters[segment.index]
            drops = []
            for port in range(c.PORTS):
                for k, name in names.items():
                    counter = counters.get(c.port_counter(port, k))
                    if counter and (counter.low or counter.extra):
                        drops.append("port %d %s %s" % (port, name, _range(counter)))
            for output in range(c.OUTPUTS):
                counter = counters.get(c.out_counter(output, c.C_OUT_CF_DROPPED))
                if counter and (counter.low or counter.extra):
                    drops.append("out %d queue full %s" % (output, _range(counter)))
            for link in range(c.LINKS):
                for k, name in ((c.C_LCTL_FCS, "fcs"), (c.C_LCTL_LENGTH, "length"), (c.C_LCTL_ABORTED, "aborted"),
                                (c.C_LCTL_SEQUENCE, "sequence"), (c.C_LCTL_NO_ROOM, "no room"),
                                (c.C_LCTL_COPY_FCS, "fcs at copy")):
                    counter = counters.get(c.lctl_counter(link, k))
                    if counter and (counter.low or counter.extra):
                        drops.append("link %d %s %s" % (link, name, _range(counter)))
            if drops:
                lines.append("segment %d drops: %s" % (segment.index, ", ".join(drops)))
        decided, undecided = self.stats["admission"]
        if decided + undecided:
            left = sum(self.stats["admission_open"].values())
            lines.append("queue admissions: %d, %d decided from their admission record, %d from the fill bounds "
                         "alone, %d left to the accounting check"
                         % (decided + undecided, self.stats["admission_probe"], decided, left))
            for reason, count in sorted(self.stats["admission_open"].items(), key=lambda item: -item[1]):
                lines.append("  %6d %s" % (count, reason))
        outages = self.stats.get("tx_outages")
        if outages:
            lines.append("transmit outages after side resets: %d, sclk reset %s to %s ns after the landing window "
                         "opened, %s to %s ns long" % (len(outages), text(min(item[0] for item in outages)),
                                                       text(max(item[0] for item in outages)),
                                                       text(min(item[1] for item in outages)),
                                                       text(max(item[1] for item in outages))))
        if self.result.unchecked:
            lines.append("%d Ethernet checks could not be decided to the slot or cycle and were skipped"
                         % self.result.unchecked)
            for kind, count in sorted(self.result.skipped.items(), key=lambda item: -item[1]):
                lines.append("  %6d %s" % (count, kind))

    def run(self):
        self._receive()
        self._inject_receive()
        self._forward()
        self._inject_queues()
        self._outputs()
        self._reassemble()
        self._inject_links()
        self._transmit()
        self._check_transmit_outages()
        self._receive_counters()
        self._reads()
        self._summary()
        self.result.counters = [self.counters[segment.index] for segment in self.model.segments]
        return self.result


def _waited(frame, ready, others):
    """Latest forwarder start of frame from ready, waiting once for a copy of the other port.

    others are (frame, latest end of its copy) of the other port in commit order.
    """
    start = ready
    for other, other_done in others:
        if other.segment is not frame.segment or other.commit.time > ready:
            break
        if not frame.mask & (other.mask if other.mask is not None else 0xFFF):
            continue
        if other.commit.time + c.FWD_START_EARLY_NS <= ready < other_done + c.FWD_HANDOVER_NS:
            start = max(start, other_done + c.FWD_HANDOVER_NS)
    return start


def _read_surely(item, words, length, time):
    """Queue words of a delivered frame surely read once its fragments ended by time."""
    sent = 0
    for slot, count in item.fragments():
        if slot + c.SYMBOL_NS * (count + 1) > time:
            break
        sent += count
    if sent >= length:
        return words
    return c.FRAME_HEAD_WORDS + sent // 2 if sent else 0


def _read_maybe(item, words, length, time):
    """Queue words of a delivered frame that can be read once fragments start by time, prefetch aside."""
    fragments = item.fragments()
    sent = sum(count for slot, count in fragments if slot <= time)
    if sent >= length or (sent and item.end_kind not in ("last", "abort") and item.end_at is None
                          and len(fragments) == sum(1 for slot, _ in fragments if slot <= time)):
        return words
    return min(words, c.FRAME_HEAD_WORDS + ceil(sent / 2)) if sent else 0


def _unseen(outages, slot, count):
    """A fragment in slot reaches into a window in which the sink did not decode."""
    return any(slot + c.SYMBOL_NS * (count + 1) + SINK_DECODE_LAG_NS > off and slot < on for off, on in outages)


def _line_bytes(frame, output, first_slot):
    """The bytes a frame carries on output from its first slot, and the kind of its end symbol."""
    damaged = frame.damaged_queue.get(output)
    source = damaged[0] if damaged else frame.data
    residence = (int(first_slot) - frame.stamp) & c.COUNT_MASK
    return corrected(source, residence, ptp_flags(frame.data)), "abort" if damaged and damaged[1] else "last"


def _begins(data, part, damaged):
    """part is a proper beginning of data, correctionField and FCS aside (and word 0 when damaged)."""
    if len(part) >= len(data):
        return False
    ptp, tagged = ptp_flags(data)
    skip = set(range(correction_offset(tagged), correction_offset(tagged) + 8)) if ptp else set()
    skip |= set(range(len(data) - c.FCS_BYTES, len(data)))
    if damaged:
        skip |= {0, 1}
    return all(part[index] == data[index] for index in range(len(part)) if index not in skip)


def _range(counter):
    return str(counter.low) if not counter.extra else "%d..%d" % (counter.low, counter.low + counter.extra)


def check(stimulus, log, model):
    """Run every Ethernet check; returns an EthResult."""
    return EthChecker(stimulus, log, model).run()
