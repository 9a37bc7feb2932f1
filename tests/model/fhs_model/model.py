# ----------------------------------------------------------------------------
# model.py  Bit-exact prediction of every output frame
# ----------------------------------------------------------------------------
"""Prediction of the slice's output frames from a stimulus and a log.

predict(stimulus, log) takes from the log only what the testbench measures
and the model cannot know: the epoch of each core reset, the phase each link
aligned to (rxphase), the loaded time-base offset, the TX slot origin, and
the true pin time of every start symbol (rx).  Everything else follows from
the stimulus:

  * configuration from host writes (OUT_CTRL, OUT_LATENCY, PATH entries in
    two banks with bank swap, SYNC_PERIOD, time-base arming),
  * arrival time T_rx, the true local pin time rounded to the nearest value
    congruent to the link's rxphase mod 20,
  * ingress status, header checks and path lookup,
  * source selection, which changes between frames of the selected lane,
  * the stamp check against the one-way delay record,
  * release time with the late and time-error rules, delay-line room,
  * departure slot, egress header, stamp and incremental CRC, abort,
  * delay-line errors armed by INJECT: the write each one lands on, the
    flush after a header double error and the abort at a damaged word.

Times inside the model are ns on the local count of one epoch, held as
Fraction so that ps-resolution pin times stay exact.  A host write lands
within [start + APPLY_EARLY_NS, start + APPLY_LATE_NS], and each frame reads
its settings within guard windows (constants).  Where such windows overlap
and the outcome depends on the order, the model reports an 'ambiguous' issue
instead of guessing, so a stimulus must keep changes clear of traffic that
depends on them.

Assumptions that the team's documents leave open are listed in
ASSUMPTIONS and hold until the interface description settles them.
"""

from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil, floor
from typing import List, Optional

from . import constants as c
from . import crc
from .stim import CORE_RESETS

ASSUMPTIONS = (
    "core reset returns every register and counter to its reset value, and the path entries keep theirs",
    "the router checks the path entry before the header length",
    "an output's sent counter counts frames ending in K29.7 only; aborted frames count apart",
    "a default stamp uses the true pin time in whole ns, rounded down",
    "a frame truncated by a relink ends after an unknown number of bytes",
    "a side reset stops that side's transmitters for up to SIDE_TX_DOWN_NS from its landing, so frames leaving "
    "then are optional",
)


class ModelInputError(Exception):
    """The log or stimulus lacks something the prediction needs."""


class Ambiguous(Exception):
    """An outcome that depends on an order the model cannot know."""


@dataclass
class Issue:
    """A problem found while predicting (not a frame mismatch)."""
    where: str
    frame: str
    field: str
    expected: str
    got: str


@dataclass
class Predicted:
    """One predicted output frame.

    data holds the bytes from header to CRC as they leave, care marks the
    bytes that are known, and exact_length says whether the frame's length
    is known.  An optional frame may be missing from the log (it is cut by
    a reset or by the end of the run) and is not checked.
    """
    segment: int
    output: int
    source: int
    label: str
    t_rx: int
    release: Fraction
    departure: Fraction
    end_kind: str
    data: bytes
    care: List[bool]
    exact_length: bool
    late: bool = False
    time_error: bool = False
    optional: bool = False
    hidden: bool = False                # optional only because a side reset can hide it at the pin
    alternatives: list = field(default_factory=list)    # other permitted (departure, data), swap window
    maybe_absent: bool = False          # the swap window also permits that the frame never leaves


@dataclass
class LoadPrediction:
    """A predicted time-base load and the offset the log reported."""
    segment: int
    sync_local: Fraction
    expected_offset: int
    logged_offset: Optional[int] = None


@dataclass
class Prediction:
    """Result of predict(): frames, issues and counters per segment."""
    frames: List[Predicted] = field(default_factory=list)
    issues: List[Issue] = field(default_factory=list)
    counters: List[dict] = field(default_factory=list)
    loads: List[LoadPrediction] = field(default_factory=list)
    received: int = 0
    undecided: int = 0                  # frames whose bank the swap window leaves open
    events: List[dict] = field(default_factory=list)   # per segment, {index: [local times]}
    swaps: List[list] = field(default_factory=list)    # per segment, Swap records


# ----------------------------------------------------------------------------
# Frame arithmetic
# ----------------------------------------------------------------------------
def signed32(value):
    """Interpret value as a 32-bit two's-complement number."""
    value &= c.COUNT_MASK
    return value - (1 << 32) if value & 0x80000000 else value


def frame_label(frame):
    """Short name of a stimulus frame for reports."""
    return "stim:%d" % frame.line


def frame_words(length):
    """Delay-line words taken by a frame with this header length."""
    return 1 + ceil((length + c.CRC_BYTES) / c.WORD_BYTES)


def next_slot(time, origin):
    """First TX slot at or after time on the grid origin + 20 n."""
    steps = ceil((Fraction(time) - origin) / c.SYMBOL_NS)
    return origin + steps * c.SYMBOL_NS


def round_to_phase(true_time, phase):
    """Nearest value congruent to phase mod 20 (T_rx from a true pin time)."""
    steps = floor((Fraction(true_time) - phase) / c.SYMBOL_NS + Fraction(1, 2))
    return phase + steps * c.SYMBOL_NS


def release_time(item, mode, latency):
    """(R, late, time error) of a lane frame under one mode and L, after the bounds."""
    t_rx = item.t_rx
    base = item.t_launch if mode == 1 else t_rx
    ahead = ((base + latency) - t_rx) & c.COUNT_MASK
    if ahead > c.SPAN_NS:
        return t_rx + c.LAT_MIN_NS, False, True
    if ahead < c.LAT_MIN_NS:
        return t_rx + c.LAT_MIN_NS, True, False
    return t_rx + ahead, False, False


def egress_bytes(item, departure, offset):
    """Bytes and care marks of a lane frame leaving at departure with the time-base offset."""
    stamp_out = (round(departure) + offset) & c.COUNT_MASK
    data = bytearray(item.data)
    data[0] = 0
    data[2:6] = stamp_out.to_bytes(4, "big")
    care = list(item.care)
    crc_at = c.HEADER_BYTES + item.frame.length
    if len(data) >= crc_at + c.CRC_BYTES:
        mask = crc.crc_bytes(crc.stamp_adjust(item.stamp, stamp_out, item.frame.length))
        for index in range(c.CRC_BYTES):
            data[crc_at + index] ^= mask[index]
    else:
        care[crc_at:] = [False] * max(0, len(care) - crc_at)
    return data, care


def wire_bytes(frame, stamp):
    """Header, payload and CRC bytes as the partner sends them (before trunc)."""
    header = frame.path.to_bytes(2, "big") + (stamp & c.COUNT_MASK).to_bytes(4, "big") \
        + frame.length.to_bytes(2, "big")
    payload = frame.payload()
    value = crc.crc32(header + payload)
    if frame.crc_err:
        value ^= c.CRC_ERROR_XOR
    return header + payload + crc.crc_bytes(value)


def default_stamp(frame, stimulus, true_sim_ns):
    """Partner time base at the start symbol's pin time, minus delay_ns."""
    first, prog = (stimulus.sync.first_ns, stimulus.sync.prog) if stimulus.sync else (0, 0)
    delay = stimulus.links[frame.link].delay_ns
    return (floor(true_sim_ns) - first + prog - delay) & c.COUNT_MASK


def ingress_status(frame, lost=False):
    """Status code of a frame at the receiver, by the priority rule."""
    if frame.abort or lost:
        return c.ST_TRUNC
    if frame.code_err is not None and (frame.trunc is None or frame.code_err < frame.trunc):
        return c.ST_CODE
    if frame.trunc is not None:
        return c.ST_LEN
    # Runaway guard: the receiver forces an end once the bytes after the start pass header, maximum payload and CRC
    if 8 + frame.length + 4 > 8 + c.PAYLOAD_MAX + 4:
        return c.ST_LEN
    if frame.crc_err:
        return c.ST_CRC
    return c.ST_GOOD


def header_valid(length):
    """Length rule of the router."""
    return c.PAYLOAD_MIN <= length <= c.PAYLOAD_MAX and length % c.PAYLOAD_ALIGN == 0


# ----------------------------------------------------------------------------
# Delay-line writes and injection
# ----------------------------------------------------------------------------
def inject_start_ps(time_ns):
    """Sim ps at which the testbench starts a transfer asked for at time_ns."""
    step = c.SPI_GRID_PS
    return c.SPI_PHASE_PS + step * ceil((time_ns * 1000 - c.SPI_PHASE_PS) / step)


def event_landings(stimulus):
    """Landing window (sim ns) of every relink and side reset, by id of the event.

    The testbench performs these events as LINK_CTRL and CTRL writes. Its
    host runs one transfer at a time, each from the first SCK grid point at
    or after the later of its own time and the end of the transfer before
    it, with an event ahead of a host transfer of the same time. So an event
    lands like a host write, but from the start of its own transfer.
    """
    events = [event for event in stimulus.events if event.kind in ("relink", "reset_side")]
    items = [(Fraction(event.time_ns), 0, event.line, number, c.SPI_WRITE_NS)
             for number, event in enumerate(events)]
    items += [(Fraction(op.time_ns), 1, op.line, number, c.SPI_WRITE_NS if op.kind == "write" else c.SPI_READ_NS)
              for number, op in enumerate(stimulus.host)]
    landings = {}
    free = Fraction(0)
    for time_ns, rank, _, number, length in sorted(items):
        start = Fraction(inject_start_ps(max(time_ns, free)), 1000)
        free = start + length + c.SPI_TAIL_NS
        if rank == 0:
            landings[id(events[number])] = (start + c.APPLY_EARLY_NS, start + c.APPLY_LATE_NS)
    return landings


def banked(address, data):
    """True for a write that the bank protection can refuse or that commands a swap."""
    if address == c.REG_CTRL:
        return bool(data & (c.CTRL_BANK_SWAP | c.CTRL_SWAP_AT_TIME | c.CTRL_SWAP_CANCEL))
    if address == c.REG_SWAP_TIME:
        return True
    if c.REG_OUT_BASE <= address < c.REG_OUT_BASE + c.OUT_STRIDE * c.OUTPUTS:
        offset = (address - c.REG_OUT_BASE) % c.OUT_STRIDE % c.OUT_BANK_STRIDE
        return offset in (c.OUT_CTRL, c.OUT_LATENCY)
    return c.REG_PATH_BASE <= address < c.REG_PATH_BASE + c.PATH_LINK_STRIDE * c.LINKS


def frame_writes(pin, length):
    """Delay-line writes of a frame in order: (kind, word, lo, hi), local ns.

    kind is 'header' for the first header write, 'data' for payload and CRC
    words (word counts from 0) and 'writeback' for the closing header write.
    """
    header_lo = Fraction(pin) + c.WRITE_HEADER_EARLY_NS
    header_hi = Fraction(pin) + c.WRITE_HEADER_LATE_NS
    writes = [("header", 0, header_lo, header_hi)]
    full, partial = divmod(length + c.CRC_BYTES, c.WORD_BYTES)
    for word in range(full):
        step = c.WRITE_FIRST_DATA_NS + c.WRITE_WORD_NS * word
        writes.append(("data", word, header_lo + step, header_hi + step))
    tail = c.SYMBOL_NS * (length + c.CRC_BYTES + 1)
    tail_lo = header_lo + tail - c.WRITE_TAIL_NS
    tail_hi = header_hi + tail + c.WRITE_TAIL_NS
    if partial:
        writes.append(("data", full, tail_lo, tail_hi))
    writes.append(("writeback", 0, tail_lo, tail_hi))
    return writes


def next_header(item, pins):
    """Earliest header write of the frame after item on the same output."""
    later = [pin for pin in pins if pin > item.pin]
    return later[0] + c.WRITE_HEADER_EARLY_NS if later else Fraction(10 ** 15)


@dataclass
class InjectHit:
    """One armed injection and the delay-line write it lands on."""
    kind: str
    word: int
    value: int

    @property
    def double(self):
        return bool(self.value >> 7 & 1)

    @property
    def damaging(self):
        return (self.value & 0x7F) < c.DELAY_WORD_BITS


def inject_hits(inject, pending, arms, writes):
    """Injections that land on a frame's writes.

    inject is the INJECT register timeline, pending the landing window of an
    armed injection not yet applied (or None), arms the later arming windows.
    Returns (hits, pending, arms) with what is left for later frames.  An
    arming write that lands while an injection is pending adds nothing,
    because the output only sees the rising edge of its arm bit.
    """
    hits = []
    index = 0
    while True:
        if pending is None:
            if not arms or arms[0][0] > writes[-1][3]:
                return hits, None, arms
            pending, arms = arms[0], arms[1:]
        low, high = pending
        hit = None
        while index < len(writes):
            kind, word, write_lo, write_hi = writes[index]
            index += 1
            if write_hi < low:
                continue
            value = inject.value(max(write_lo, high + 1), max(write_hi, high + 1))
            if value >> 8 & 1 and kind == "data":
                continue
            if write_lo <= high:
                raise Ambiguous("injection lands while a word is written")
            hit = InjectHit(kind, word, value)
            break
        if hit is None:
            return hits, pending, arms
        if any(arm_lo <= write_hi and arm_hi >= write_lo for arm_lo, arm_hi in arms):
            raise Ambiguous("injection armed while the last one is applied")
        arms = [arm for arm in arms if arm[0] > write_hi]
        hits.append(hit)
        pending = None


# ----------------------------------------------------------------------------
# Register timelines
# ----------------------------------------------------------------------------
class Register:
    """A register whose writes land somewhere inside a window."""

    def __init__(self, reset_value):
        self.reset_value = reset_value
        self.writes = []            # (apply_lo, apply_hi, value)

    def write(self, apply_lo, apply_hi, value):
        self.writes.append((apply_lo, apply_hi, value))

    def value(self, time_lo, time_hi, extract=lambda value: value):
        """Value read somewhere in [time_lo, time_hi]; raises Ambiguous."""
        settled = self.reset_value
        pending = []
        for apply_lo, apply_hi, value in self.writes:
            if apply_hi < time_lo:
                settled = value
                pending = [item for item in pending if item[1] >= time_lo]
            elif apply_lo <= time_hi:
                pending.append((apply_lo, apply_hi, value))
        result = extract(settled)
        for _, _, value in pending:
            if extract(value) != result:
                raise Ambiguous("register write lands while it is read")
        return result

    def final(self):
        """Value once every write has landed."""
        return self.writes[-1][2] if self.writes else self.reset_value

    def written_within(self, time_lo, time_hi):
        """True when a write can land inside [time_lo, time_hi]."""
        return any(apply_lo <= time_hi and apply_hi >= time_lo for apply_lo, apply_hi, _ in self.writes)


def cycle_after(time, strict=False):
    """Local count of the first core_clk cycle at (or strictly after) time."""
    steps = Fraction(time) / c.CORE_STEP_NS
    cycle = ceil(steps)
    if strict and cycle == steps:
        cycle += 1
    return cycle * c.CORE_STEP_NS


def router_cycles(t_rx, symbol):
    """(lo, hi) cycle in which symbol k of a frame is at the router's input register."""
    base = Fraction(t_rx) + c.SYMBOL_NS * symbol
    return (cycle_after(base + c.RX_ROUTER_EARLY_NS, strict=True), cycle_after(base + c.RX_ROUTER_LATE_NS))


@dataclass
class Swap:
    """One bank swap taken by the register file.

    taken is the (lo, hi) local count of the cycle at whose end it is
    taken, exact for a timed swap.  The routers see it in cycle s.
    """
    taken: tuple
    new_bank: int
    timed: bool
    line: int
    pending_end: tuple = (None, None)

    @property
    def swap_cycle(self):
        return (self.taken[0] + c.CORE_STEP_NS, self.taken[1] + c.CORE_STEP_NS)

    @property
    def s(self):
        step = c.CORE_STEP_NS * (1 + c.SWAP_ROUTER_CYCLES)
        return (self.taken[0] + step, self.taken[1] + step)


class Segment:
    """State of one epoch: from a core reset's end to the next reset."""

    def __init__(self, index, epoch_ns, end_ns, tx_origin):
        self.index = index
        self.epoch_ns = epoch_ns            # sim ns
        self.end_ns = end_ns                # sim ns of the next reset or None
        self.tx_origin = tx_origin          # local ns
        self.out_ctrl = [[Register(0) for _ in range(c.BANKS)] for _ in range(c.OUTPUTS)]
        self.out_latency = [[Register(c.OUT_LATENCY_RESET) for _ in range(c.BANKS)] for _ in range(c.OUTPUTS)]
        self.live_ctrl = [[] for _ in range(c.OUTPUTS)]     # writes to the active bank before protection
        self.paths = {}                     # (link, bank, path) -> Register
        self.previous = None                # segment before the last core reset, whose path entries stay
        self.swaps = []                     # Swap records in order
        self.protect_from = None            # landing window of the first swap command
        self.events = {}                    # counter index -> local times, remap and refusal counters
        self.arms = []                      # apply windows of tb_arm
        self.tb_prog = [Register(0), Register(0)]
        self.sync_period = Register(c.SYNC_PERIOD_RESET)
        self.loads = []                     # (t_lo, t_hi, offset)
        self.inject = Register(0)
        self.inject_arms = {output: [] for output in range(c.OUTPUTS)}
        self.counters = {}

    def local(self, sim_ns):
        return Fraction(sim_ns) - self.epoch_ns

    def local_end(self):
        return None if self.end_ns is None else self.end_ns - self.epoch_ns

    def count(self, index, amount=1):
        self.counters[index] = self.counters.get(index, 0) + amount

    def count_at(self, index, time):
        self.count(index)
        self.events.setdefault(index, []).append(time)

    def path_entry(self, link, bank, path):
        key = (link, bank, path)
        if key not in self.paths:
            kept = self.previous.path_entry(link, bank, path).final() if self.previous else 0
            self.paths[key] = Register(kept)
        return self.paths[key]

    def banks_at(self, cycle_lo, cycle_hi):
        """Banks a frame whose first header byte is at the router in [cycle_lo, cycle_hi] can take.

        A timed swap names its cycle s exactly, so two banks come back only
        when the header byte's own window holds s.  An immediate swap lands
        somewhere in its write's window, so every frame in that window can
        take either bank.
        """
        banks = {0}
        for swap in self.swaps:
            s_lo, s_hi = swap.s
            if cycle_lo >= s_hi:
                banks = {swap.new_bank}
            elif cycle_hi >= s_lo:
                banks = banks | {swap.new_bank}
        return banks

    def bank_at(self, time):
        """Active bank at local time in the register file, None near a swap cycle."""
        bank = 0
        for swap in self.swaps:
            lo, hi = swap.swap_cycle
            if time >= hi:
                bank = swap.new_bank
            elif time >= lo:
                return None
        return bank

    def time_base(self, time_lo, time_hi):
        """(loaded, offset) in force somewhere in [time_lo, time_hi]."""
        state = (False, 0)
        for load_lo, load_hi, offset in self.loads:
            if load_hi < time_lo:
                state = (True, offset)
            elif load_lo <= time_hi:
                if state != (True, offset):
                    raise Ambiguous("time base loads while it is read")
        return state


# ----------------------------------------------------------------------------
# Lane frames
# ----------------------------------------------------------------------------
@dataclass
class LaneFrame:
    """A frame that the router put on its link's lane."""
    frame: object
    link: int
    t_rx: int
    lane_end: Fraction          # T_rx-referred end of the frame on the lane
    status: int
    mask: int
    tvalid: bool
    t_launch: int               # 32-bit local
    stamp: int
    data: bytes                 # bytes as received, header..CRC
    care: List[bool]
    exact_length: bool
    end_lo: int                 # symbols from start to end symbol, bounds
    end_hi: int
    path: int = 0
    time_error: bool = False
    pin: Optional[Fraction] = None      # true local pin time of the start symbol
    masks: dict = field(default_factory=dict)   # bank -> output mask, one entry per bank it can take
    sop: tuple = (0, 0)                 # router cycles of the first header byte, lo and hi
    end: tuple = (0, 0)                 # router cycles of the end

    @property
    def banks(self):
        return sorted(self.masks)


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------
class Model:
    """Prediction engine; use predict() unless the steps are wanted."""

    def __init__(self, stimulus, log, nominal_offsets=False):
        self.stimulus = stimulus
        self.log = log
        self.nominal_offsets = nominal_offsets
        self.result = Prediction()
        self.segments = []
        self._time_floor = []
        self._time_ceiling = []
        self._register_relinks = []
        self._banked_ops = []
        self.lost_starts = []
        self.held = []
        self._build_segments()

    def issue(self, where, frame, field_name, expected="", got=""):
        self.result.issues.append(Issue(where, frame, field_name, str(expected), str(got)))

    # ------------------------------------------------------------------------
    # Epochs and slot origins
    # ------------------------------------------------------------------------
    def _build_segments(self):
        epochs = self.log.of_kind("epoch")
        resets = [event for event in self.stimulus.events if event.kind in CORE_RESETS]
        if not epochs:
            raise ModelInputError("log has no epoch record")
        if len(epochs) != len(resets) + 1:
            raise ModelInputError("log has %d epoch records, stimulus has %d core resets"
                                  % (len(epochs), len(resets)))
        slots = self.log.of_kind("txslot")
        for index, epoch in enumerate(epochs):
            epoch_ns = epoch.time / 1000
            end_ns = resets[index].time_ns if index < len(resets) else None
            if index and epoch_ns <= resets[index - 1].time_ns:
                raise ModelInputError("epoch %d is not after its reset" % index)
            if end_ns is not None and epoch_ns >= end_ns:
                raise ModelInputError("epoch %d is after the next reset" % index)
            origins = [record.time for record in slots if record.segment == index]
            if len(origins) != 1:
                raise ModelInputError("segment %d has %d txslot records, needs one" % (index, len(origins)))
            self.segments.append(Segment(index, epoch_ns, end_ns, origins[0]))
            if index:
                self.segments[-1].previous = self.segments[-2]
        if any(record.segment < 0 for record in self.log.records if record.kind != "read"):
            raise ModelInputError("log records before the first epoch")

        # Records without a time of their own lie between the sim times of
        # the timed records around them.
        timed = []
        for record in self.log.records:
            if record.kind == "epoch":
                timed.append(record.time / 1000)
            elif record.kind in ("rx", "tx", "viol", "ethin", "cfrx", "ethtx", "ethfault", "cftx", "rxcommit",
                                 "align", "macreset"):
                timed.append(self.segments[record.segment].epoch_ns + record.time)
            else:
                timed.append(None)
        latest = None
        for time in timed:
            latest = time if time is not None and (latest is None or time > latest) else latest
            self._time_floor.append(latest)
        earliest = None
        for time in reversed(timed):
            earliest = time if time is not None and (earliest is None or time < earliest) else earliest
            self._time_ceiling.append(earliest)
        self._time_ceiling.reverse()

    def segment_of(self, sim_ns):
        """Segment whose live interval holds sim_ns, or None in a reset."""
        for segment in self.segments:
            if segment.epoch_ns <= sim_ns and (segment.end_ns is None or sim_ns < segment.end_ns):
                return segment
        return None

    # ------------------------------------------------------------------------
    # Host writes
    # ------------------------------------------------------------------------
    def _apply_host(self):
        for op in self.stimulus.host:
            if op.kind != "write":
                continue
            apply_lo = op.time_ns + c.APPLY_EARLY_NS
            apply_hi = op.time_ns + c.APPLY_LATE_NS
            segment = self.segment_of(apply_lo)
            if segment is None or segment is not self.segment_of(apply_hi):
                self.issue("host", "stim:%d" % op.line, "write", "outside reset", "lands in a reset")
                continue
            low, high = segment.local(apply_lo), segment.local(apply_hi)
            address, data = op.address, op.data
            if banked(address, data):
                self._banked_ops.append((segment, low, high, op))
            if address == c.REG_CTRL:
                if data & c.CTRL_TB_ARM:
                    segment.arms.append((low, high))
            elif address in (c.REG_TB_PROG_LO, c.REG_TB_PROG_HI):
                segment.tb_prog[address - c.REG_TB_PROG_LO].write(low, high, data)
            elif address == c.REG_SYNC_PERIOD:
                segment.sync_period.write(low, high, data)
            elif address == c.REG_INJECT:
                start = Fraction(inject_start_ps(op.time_ns), 1000)
                low = segment.local(start + c.INJECT_EARLY_NS)
                high = segment.local(start + c.INJECT_LATE_NS)
                segment.inject.write(low, high, data)
                if data >> 31 & 1 and not data >> 16 & 7:
                    segment.inject_arms[data >> 12 & 0xF].append((low, high))
            elif c.REG_LINK_BASE <= address < c.REG_LINK_BASE + c.LINK_STRIDE * c.LINKS:
                link, offset = divmod(address - c.REG_LINK_BASE, c.LINK_STRIDE)
                # A link without a link line carries no frame or fragment, so disabling it changes no prediction
                if offset == c.LINK_CTRL and not (data & 1) and link in self.stimulus.links:
                    self.issue("host", "stim:%d" % op.line, "write", "link enabled", "link disable not modelled")
                if offset == c.LINK_CTRL and data & 2:
                    self._register_relinks.append((segment.epoch_ns + high, link))

    # ------------------------------------------------------------------------
    # Banks, swaps and refusals
    # ------------------------------------------------------------------------
    def _router_spans(self, arrivals):
        """Per segment, (link, first header byte, end) router cycles of every received frame."""
        spans = {}
        for (index, link), items in arrivals.items():
            for frame, t_rx, _, lost in items:
                sent = c.HEADER_BYTES + frame.length + c.CRC_BYTES if frame.trunc is None else frame.trunc
                sent = min(sent, c.RUNAWAY_BYTES)
                end_lo = router_cycles(t_rx, 1 + sent)[0]
                end_hi = router_cycles(t_rx, 1 + sent + (c.ABORT_TAIL_NS // c.SYMBOL_NS if lost else 0))[1]
                if lost:
                    end_lo = router_cycles(t_rx, 1 + c.HEADER_BYTES)[0]
                spans.setdefault(index, []).append((link, router_cycles(t_rx, 1), (end_lo, end_hi)))
        return spans

    def _take_swap(self, segment, taken, timed, line, spans):
        active = segment.swaps[-1].new_bank if segment.swaps else 0
        swap = Swap(taken=taken, new_bank=1 - active, timed=timed, line=line)
        s_lo, s_hi = swap.s
        done_lo, done_hi = s_lo, s_hi
        for _, (sop_lo, sop_hi), (end_lo, end_hi) in spans.get(segment.index, []):
            if sop_lo < s_hi and end_hi >= s_lo:
                done_hi = max(done_hi, end_hi)
                if sop_hi < s_lo and end_lo >= s_hi:
                    done_lo = max(done_lo, end_lo)
        swap.pending_end = (done_lo, done_hi + c.PENDING_TAIL_NS)
        segment.swaps.append(swap)
        return swap

    def _state(self, segment, time, armed):
        """(protect, armed or pending, active bank) at a local time; raises Ambiguous."""
        protect = False
        if segment.protect_from is not None:
            lo, hi = segment.protect_from
            if lo <= time <= hi:
                raise Ambiguous("write lands with the first swap command")
            protect = time > hi
        busy = armed is not None
        for swap in segment.swaps:
            lo, hi = swap.taken[0], swap.pending_end[1]
            if swap.taken[1] <= time < swap.pending_end[0]:
                busy = True
            elif lo <= time <= hi:
                raise Ambiguous("write lands while the swap completes")
        bank = segment.bank_at(time)
        if bank is None:
            raise Ambiguous("write lands in the swap cycle")
        return protect, busy, bank

    def _apply_banked(self, spans):
        """Bank registers, path entries and swap commands in order, with their refusals."""
        armed = {}                      # segment index -> (take cycle lo, hi, stimulus line)
        for segment, low, high, op in sorted(self._banked_ops, key=lambda item: (item[3].time_ns, item[3].line)):
            label = "stim:%d" % op.line
            address, data = op.address, op.data

            # An armed swap whose time has come is taken first
            pending = armed.get(segment.index)
            if pending is not None and pending[1] < low - c.CORE_STEP_NS:
                self._take_swap(segment, (pending[0], pending[1]), pending[3], pending[2], spans)
                armed.pop(segment.index)
                pending = None
            elif pending is not None and pending[0] <= high + c.CORE_STEP_NS:
                self.issue("host", label, "write", "clear of the timed swap", "lands at its cycle")
                continue
            try:
                before = self._state(segment, low, pending)
                after = self._state(segment, high, pending)
            except Ambiguous as reason:
                self.issue("host", label, "write", "settled", str(reason))
                continue
            if before != after:
                self.issue("host", label, "write", "settled", "bank state changes while the write lands")
                continue
            protect, busy, active = before

            # Swap commands
            if address == c.REG_CTRL:
                if data & c.CTRL_SWAP_CANCEL and pending is not None:
                    armed.pop(segment.index)
                    pending = None
                if data & (c.CTRL_BANK_SWAP | c.CTRL_SWAP_AT_TIME):
                    if protect and busy:
                        segment.count_at(c.global_counter(c.C_REFUSED), high)
                        continue
                    if segment.protect_from is None:
                        segment.protect_from = (low, high)
                    if data & c.CTRL_BANK_SWAP:
                        self._take_swap(segment, (cycle_after(low), cycle_after(high)), False, op.line, spans)
                    else:
                        target = segment.swap_time.value(low, high) if hasattr(segment, "swap_time") else 0
                        target = Fraction(target)
                        if target > high + c.CORE_STEP_NS:
                            take = cycle_after(target)
                            armed[segment.index] = (take, take, op.line, True)
                        else:
                            armed[segment.index] = (cycle_after(low), cycle_after(high) + c.CORE_STEP_NS,
                                                    op.line, False)
                continue

            # Banked settings, refused while protected and busy or active
            if address == c.REG_SWAP_TIME:
                refused = protect and busy
            elif address >= c.REG_PATH_BASE:
                bank = (address - c.REG_PATH_BASE) % c.PATH_LINK_STRIDE // c.PATH_BANK_STRIDE
                refused = protect and (busy or bank == active)
            else:
                bank = (address - c.REG_OUT_BASE) % c.OUT_STRIDE // c.OUT_BANK_STRIDE
                refused = protect and (busy or bank == active)
            if refused:
                segment.count_at(c.global_counter(c.C_REFUSED), high)
                continue
            if address == c.REG_SWAP_TIME:
                if not hasattr(segment, "swap_time"):
                    segment.swap_time = Register(0)
                segment.swap_time.write(low, high, data)
            elif address >= c.REG_PATH_BASE:
                link, rest = divmod(address - c.REG_PATH_BASE, c.PATH_LINK_STRIDE)
                segment.path_entry(link, bank, rest % c.PATH_BANK_STRIDE).write(low, high, data & 0x1FFF)
            else:
                output, offset = divmod(address - c.REG_OUT_BASE, c.OUT_STRIDE)
                register = segment.out_ctrl if offset % c.OUT_BANK_STRIDE == c.OUT_CTRL else segment.out_latency
                register[output][bank].write(low, high, data)
                if register is segment.out_ctrl and not segment.swaps and bank == 0:
                    segment.live_ctrl[output].append((low, high, data))

        # Swaps still armed at the end of their segment
        for index, (take_lo, take_hi, line, exact) in armed.items():
            segment = self.segments[index]
            end = segment.local_end()
            if end is None or take_hi < end:
                self._take_swap(segment, (take_lo, take_hi), exact, line, spans)

    # ------------------------------------------------------------------------
    # Time base
    # ------------------------------------------------------------------------
    def _time_base(self):
        sync = self.stimulus.sync
        offsets = self.log.of_kind("offset")
        for segment in self.segments:
            edges = []
            if sync is not None:
                limit = self.stimulus.end_ns if segment.end_ns is None else segment.end_ns
                edge = Fraction(sync.first_ns)
                while edge < limit:
                    if edge >= segment.epoch_ns:
                        edges.append(segment.local(edge))
                    edge += sync.period_ns
            loaded_at = []
            for arm_lo, arm_hi in segment.arms:
                inside = [edge for edge in edges if arm_lo <= edge <= arm_hi]
                after = [edge for edge in edges if edge > arm_hi]
                if inside:
                    self.issue("timebase", "segment %d" % segment.index, "arm", "clear of SYNC", "edge while arming")
                    continue
                if after and after[0] not in loaded_at:
                    loaded_at.append(after[0])

            # Counters of SYNC edges and errors
            previous = None
            for edge in edges:
                segment.count(c.global_counter(c.C_SYNC_EDGE))
                if previous is not None and loaded_at and edge > loaded_at[0]:
                    try:
                        period = segment.sync_period.value(edge, edge)
                    except Ambiguous:
                        period = None
                    if period is not None and abs(edge - previous - period) > c.SYNC_ERROR_NS:
                        segment.count(c.global_counter(c.C_SYNC_ERROR))
                previous = edge

            logged = [(record.value, "log:%d" % record.line) for record in offsets
                      if record.segment == segment.index]
            if self.nominal_offsets and not logged:
                logged = [(None, "nominal")] * len(loaded_at)
            if len(logged) < len(loaded_at):
                raise ModelInputError("segment %d: %d time-base loads predicted, %d offset records"
                                      % (segment.index, len(loaded_at), len(logged)))
            for value, where in logged[len(loaded_at):]:
                self.issue("timebase", where, "offset", "no load", "0x%016x" % value)
            for edge, (value, where) in zip(loaded_at, logged):
                try:
                    prog = segment.tb_prog[0].value(edge, edge) | (segment.tb_prog[1].value(edge, edge) << 32)
                except Ambiguous:
                    self.issue("timebase", "segment %d" % segment.index, "tb_prog", "settled", "written at load")
                    prog = 0
                expected = (prog - floor(edge)) & ((1 << 64) - 1)
                value = expected if value is None else value
                error = (value - expected) % (1 << 64)
                if min(error, (1 << 64) - error) > c.OFFSET_TOLERANCE_NS:
                    self.issue("timebase", where, "offset", "0x%016x" % expected, "0x%016x" % value)
                segment.loads.append((edge, edge + c.TB_LOAD_NS, value))
                segment.count(c.global_counter(c.C_SYNC_LOAD))
                self.result.loads.append(LoadPrediction(segment.index, edge, expected, value))

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------
    def landings(self):
        if not hasattr(self, "_landings"):
            self._landings = event_landings(self.stimulus)
        return self._landings

    def _disturbances(self):
        """Sim times at which each link loses alignment.

        A relink or side reset is taken at the late end of its landing
        window, as a relink written by the host is. The loss can come up to
        LANDING_SPREAD_NS earlier. requests keeps the stimulus time of each,
        keyed by link and that sim time.
        """
        landings = self.landings()
        times = {link: [] for link in range(c.LINKS)}
        self.requests = {}
        for event in self.stimulus.events:
            if event.kind == "link_down":
                times[event.link].append((Fraction(event.time_ns), event.duration_ns))
            elif event.kind in ("relink", "reset_side"):
                if event.kind == "relink":
                    links = [event.link]
                else:
                    links = c.LEFT_LINKS if event.side == "left" else c.RIGHT_LINKS
                landing = landings[id(event)][1]
                for link in links:
                    times[link].append((landing, 0))
                    self.requests[(link, landing)] = Fraction(event.time_ns)
        for time, link in self._register_relinks:
            times[link].append((Fraction(time), 0))
        for link in times:
            times[link].sort()
        return times

    def _match_rx(self):
        """Pair stimulus frames with rx records; returns {frame line: record}."""
        records = {}
        for record in self.log.of_kind("rx"):
            segment = self.segments[record.segment]
            records.setdefault(record.link, []).append((segment.epoch_ns + record.time, record))
        pairs = {}
        used = set()
        outages = self._disturbances()
        for frame in self.stimulus.frames:
            low = frame.time_ns - c.RX_MATCH_EARLY_NS
            high = frame.time_ns + c.RX_MATCH_LATE_NS
            candidates = [record for time, record in records.get(frame.link, [])
                          if low <= time <= high and record.index not in used]
            if candidates:
                record = candidates[0]
                used.add(record.index)
                pairs[frame.line] = record
                if record.value != frame.path:
                    self.issue("link %d" % frame.link, frame_label(frame), "rx path", frame.path, record.value)
                continue
            down = any(start <= frame.time_ns <= start + duration
                       for start, duration in outages[frame.link] if duration)
            if not down and self.segment_of(frame.time_ns) is not None:
                self.issue("link %d" % frame.link, frame_label(frame), "rx record", "present", "missing")
        for link, items in records.items():
            for time, record in items:
                if record.index not in used:
                    self.issue("link %d" % link, "log:%d" % record.line, "rx record", "none", "unexpected")
        return pairs

    def _alignments(self, outages):
        """Alignment record after each disturbance, per (segment, link).

        The first rxphase record of a link in a segment is its alignment
        after the epoch, and each disturbance takes the next record that
        can lie after it.  None marks a link that did not realign.
        """
        phases = {}
        for record in self.log.of_kind("rxphase"):
            phases.setdefault((record.segment, record.link), []).append(record)
        alignments = {}
        for segment in self.segments:
            for link in range(c.LINKS):
                records = phases.get((segment.index, link), [])
                chain = [(segment.epoch_ns, records[0] if records else None)]
                position = 0
                for start, _ in outages[link]:
                    if start < segment.epoch_ns or (segment.end_ns is not None and start >= segment.end_ns):
                        continue
                    found = None
                    if chain[-1][1] is not None:
                        for next_position in range(position + 1, len(records)):
                            ceiling = self._time_ceiling[records[next_position].index]
                            if ceiling is None or ceiling >= start:
                                found = records[next_position]
                                position = next_position
                                break
                    chain.append((start, found))
                alignments[(segment.index, link)] = chain
        return alignments

    def _phase_state(self):
        """Alignment chains and the stored phase after each rxphase record."""
        outages = self._disturbances()
        alignments = self._alignments(outages)
        phases = self.log.of_kind("rxphase")

        # A realignment keeps the stored phase when the new one is within a bit
        effective = {}
        stored = {}
        changed = []
        for record in phases:
            key = (record.segment, record.link)
            if key in stored:
                distance = (record.value - stored[key]) % c.SYMBOL_NS
                if min(distance, c.SYMBOL_NS - distance) > c.BIT_NS:
                    stored[key] = record.value
                    changed.append(record)
            else:
                stored[key] = record.value
            effective[record.index] = stored[key]
        return outages, alignments, phases, effective, changed

    def arrival(self, link, record):
        """T_rx of a start symbol logged by record (rx or cfrx), or None while the link is not aligned."""
        if not hasattr(self, "_phases"):
            self._phases = self._phase_state()
        _, alignments, phases, effective, _ = self._phases
        segment = self.segments[record.segment]
        true_sim = segment.epoch_ns + record.time
        if self.segment_of(true_sim) is not segment:
            return None
        chain = [item for item in alignments[(segment.index, link)] if item[0] <= true_sim]
        aligned_by = chain[-1][1]
        if aligned_by is None or aligned_by.index > record.index:
            return None
        phase = [item for item in phases if item.link == link
                 and aligned_by.index <= item.index < record.index][-1]
        return round_to_phase(record.time, effective[phase.index])

    def _arrivals(self, pairs):
        """Received frames per segment and link, with T_rx and status."""
        outages, alignments, phases, effective, changed = self._phase_state()
        self._phases = (outages, alignments, phases, effective, changed)
        for record in changed:
            self.segments[record.segment].count(c.link_counter(record.link, c.C_LINK_PHASE_CHANGED))
        for segment in self.segments:
            for link in range(c.LINKS):
                lost = len(alignments[(segment.index, link)]) - 1
                if lost:
                    segment.count(c.link_counter(link, c.C_LINK_ALIGN_LOST), lost)

        arrivals = {}
        for frame in self.stimulus.frames:
            record = pairs.get(frame.line)
            if record is None:
                continue
            segment = self.segments[record.segment]
            true_sim = segment.epoch_ns + record.time
            if self.segment_of(true_sim) is not segment:
                continue
            duration = c.SYMBOL_NS * (1 + (frame.trunc if frame.trunc is not None
                                           else c.HEADER_BYTES + frame.length + c.CRC_BYTES))
            lost = any(true_sim < start < true_sim + duration for start, _ in outages[frame.link])
            chain = [item for item in alignments[(segment.index, frame.link)] if item[0] <= true_sim]
            aligned_by = chain[-1][1]
            if aligned_by is None or aligned_by.index > record.index:
                continue
            phase = [item for item in phases if item.link == frame.link
                     and aligned_by.index <= item.index < record.index][-1]
            t_rx = round_to_phase(record.time, effective[phase.index])
            arrivals.setdefault((segment.index, frame.link), []).append((frame, t_rx, true_sim, lost))
        return arrivals

    # ------------------------------------------------------------------------
    # Receiver and router
    # ------------------------------------------------------------------------
    def _route(self, segment, link, items):
        """Lane frames of one link in one segment."""
        lane = []
        delay_states = [(False, 0)]             # possible (D_valid, D)
        outages = [start for start, _ in self._disturbances()[link]]
        previous_sim = None
        for frame, t_rx, true_sim, lost in items:
            label = frame_label(frame)
            if previous_sim is not None and any(previous_sim < start <= true_sim for start in outages):
                delay_states = [(False, 0)]
            previous_sim = true_sim
            where = "link %d" % link
            status = ingress_status(frame, lost)
            stamp = frame.stamp if frame.stamp is not None else default_stamp(frame, self.stimulus, true_sim)
            data = wire_bytes(frame, stamp)

            # Receiver counters
            if status == c.ST_GOOD:
                segment.count(c.link_counter(link, c.C_LINK_GOOD))
            elif status == c.ST_CRC:
                segment.count(c.link_counter(link, c.C_LINK_CRC))
            elif status == c.ST_LEN:
                segment.count(c.link_counter(link, c.C_LINK_LEN))
            elif status == c.ST_TRUNC:
                segment.count(c.link_counter(link, c.C_LINK_TRUNC))
            if frame.code_err is not None and status in (c.ST_CODE,):
                segment.count(c.link_counter(link, c.C_LINK_CODE))

            if (frame.code_err is not None and frame.code_err < c.HEADER_BYTES) \
                    or (frame.trunc is not None and frame.trunc < c.HEADER_BYTES):
                self.issue(where, label, "header", "complete", "damaged header not modelled")
                continue

            sent = len(data) if frame.trunc is None else frame.trunc
            end_symbols = 1 + sent
            window = (t_rx, t_rx + c.DECIDE_NS)
            try:
                loaded, offset = segment.time_base(*window)
                offset_lo = offset & c.COUNT_MASK

                # One-way delay check
                stamp_local = (stamp - offset_lo) & c.COUNT_MASK
                outcomes = set()
                for valid, delay in delay_states:
                    expected_launch = (t_rx - delay) & c.COUNT_MASK
                    if loaded and valid and abs(signed32(stamp_local - expected_launch)) > c.STAMP_TOLERANCE_NS:
                        outcomes.add((True, expected_launch))
                    else:
                        outcomes.add((False, stamp_local))
                if len(outcomes) != 1:
                    raise Ambiguous("delay record uncertain at a stamp check")
                time_error, t_launch = outcomes.pop()

                # Delay record update at the frame end, both outcomes kept
                # when the time base loads just then
                if status == c.ST_GOOD:
                    end_time = t_rx + c.SYMBOL_NS * (end_symbols + 1)
                    settled = end_time + c.DECIDE_NS + c.TB_LOAD_NS + 1
                    _, later_offset = segment.time_base(settled, settled)
                    new_state = (True, signed32(t_rx - ((stamp - later_offset) & c.COUNT_MASK)))
                    try:
                        end_loaded, _ = segment.time_base(end_time, end_time + c.DECIDE_NS)
                        if end_loaded:
                            delay_states = [new_state]
                    except Ambiguous:
                        delay_states = sorted(set(delay_states + [new_state]))

                # Header and path checks
                if frame.path >> 8:
                    segment.count(c.link_counter(link, c.C_LINK_DISCARD_PATH))
                    continue
                sop = router_cycles(t_rx, 1)
                entries = {bank: segment.path_entry(link, bank, frame.path & 0xFF).value(*window)
                           for bank in segment.banks_at(*sop)}
            except Ambiguous as reason:
                self.issue(where, label, "router", "settled", str(reason))
                continue
            if len({entry >> 12 & 1 for entry in entries.values()}) > 1:
                self.issue(where, label, "router", "one outcome", "entry enabled in one bank only at the swap")
                continue
            entry = entries[min(entries)]
            if not entry & 0x1000:
                segment.count(c.link_counter(link, c.C_LINK_DISCARD_PATH))
                continue
            if not header_valid(frame.length):
                segment.count(c.link_counter(link, c.C_LINK_DISCARD_HEADER))
                continue
            if time_error:
                segment.count(c.link_counter(link, c.C_LINK_TIME_ERROR))

            # Bytes as delivered
            care = [True] * len(data)
            exact = True
            if frame.code_err is not None:
                care[frame.code_err] = False
            full_symbols = 1 + len(data)
            if frame.trunc is not None:
                data = data[:frame.trunc]
                care = care[:frame.trunc]
                exact = False
            if lost:
                care = [index < 6 for index in range(len(data))]
                exact = False
                end_lo, end_hi = 1 + c.HEADER_BYTES, full_symbols + c.ABORT_TAIL_NS // c.SYMBOL_NS
            elif frame.trunc is not None:
                end_lo, end_hi = end_symbols, end_symbols + c.ABORT_TAIL_NS // c.SYMBOL_NS
            else:
                end_lo = end_hi = full_symbols
            if not exact:
                care[6:8] = [False, False]
            lane.append(LaneFrame(frame=frame, link=link, t_rx=t_rx,
                                  lane_end=Fraction(t_rx + c.SYMBOL_NS * (end_hi + 1)),
                                  status=status, mask=entry & 0xFFF, tvalid=loaded,
                                  t_launch=t_launch, stamp=stamp, data=data, care=care,
                                  exact_length=exact, end_lo=end_lo, end_hi=end_hi,
                                  path=frame.path, time_error=time_error,
                                  pin=Fraction(true_sim) - segment.epoch_ns,
                                  masks={bank: value & 0xFFF for bank, value in entries.items()},
                                  sop=sop, end=(router_cycles(t_rx, end_lo)[0], router_cycles(t_rx, end_hi)[1])))
        return lane

    def transmit_outages(self, segment, output):
        """Local windows in which a side reset stops the transmitter of output."""
        side = "left" if output in c.LEFT_LINKS else "right"
        landings = self.landings()
        starts = [landings[id(event)][0] for event in self.stimulus.events
                  if event.kind == "reset_side" and event.side == side]
        return [(segment.local(start), segment.local(start + c.SIDE_TX_DOWN_NS)) for start in starts]

    # ------------------------------------------------------------------------
    # Source selection
    # ------------------------------------------------------------------------
    def _selected(self, segment, output, lanes):
        """Lane frames taken by an output's selector: [(lane frame, certain)]."""
        first_s = segment.swaps[0].s[0] if segment.swaps else None
        taken = self._selected_live(segment, output, lanes, first_s)
        for number, swap in enumerate(segment.swaps):
            try:
                old_source, new_source = [(segment.out_ctrl[output][bank].value(*swap.s) >> 8) & 0xF
                                          for bank in (1 - swap.new_bank, swap.new_bank)]
            except Ambiguous as reason:
                self.issue("out %d" % output, "stim:%d" % swap.line, "source", "settled", str(reason))
                continue
            taken += self._selected_swap(segment, output, lanes, swap, old_source, new_source,
                                         segment.swaps[number + 1].s[0] if number + 1 < len(segment.swaps)
                                         else None)
        taken.sort(key=lambda pair: pair[0].t_rx)
        return taken

    def _selected_live(self, segment, output, lanes, until):
        """Frames taken before the first swap, with the source changes of release 1.0."""
        initial = 0
        begin_lo = begin_hi = Fraction(-10 ** 12)
        taken = []
        changes = []
        source = initial
        for apply_lo, apply_hi, value in sorted(segment.live_ctrl[output], key=lambda item: item[0]):
            new_source = (value >> 8) & 0xF
            if new_source != source:
                changes.append((apply_lo - c.DECIDE_NS, apply_hi, new_source))
                source = new_source
        source = initial
        for window_lo, window_hi, new_source in changes + [(None, None, None)]:
            old = [item for item in lanes.get(source, []) if until is None or item.sop[1] < until]
            for item in old:
                after_begin = item.t_rx > begin_hi + c.SWITCH_GUARD_NS
                before_end = window_lo is None or item.t_rx < window_lo
                maybe = (begin_lo - c.SWITCH_GUARD_NS <= item.t_rx <= begin_hi + c.SWITCH_GUARD_NS) or \
                    (window_lo is not None and window_lo <= item.t_rx <= window_hi)
                if after_begin and before_end:
                    taken.append((item, True))
                elif maybe:
                    taken.append((item, False))
            if window_lo is None:
                break

            # The switch waits for the end of a frame in progress
            def switch_time(moment):
                for item in old:
                    if item.t_rx <= moment < item.lane_end:
                        return item.lane_end
                return moment
            begin_lo, begin_hi = switch_time(window_lo), switch_time(window_hi)
            source = new_source
        return taken

    def _selected_swap(self, segment, output, lanes, swap, old_source, new_source, until):
        """Frames taken from one swap's cycle s up to the next swap's.

        All lanes have one latency, so the selector is followed on the
        routers' cycles: its marker test sees the old lane's beat of s - 1,
        and serving a lane from cycle x means taking starts that routers
        took in x or later.
        """
        where = "out %d" % output
        s_lo, s_hi = swap.s
        inside = [item for item in lanes.get(new_source, [])
                  if item.sop[1] >= s_lo and (until is None or item.sop[1] < until)]
        if new_source == old_source:
            return [(item, True) for item in inside]

        # A frame addressed to the output in progress on the old lane holds it
        old_bank = 1 - swap.new_bank
        move_lo, move_hi = s_lo, s_hi
        for item in lanes.get(old_source, []):
            if len(item.banks) > 1:
                if any(mask >> output & 1 for mask in item.masks.values()):
                    self.issue(where, frame_label(item.frame), "selector", "one bank",
                               "start on a changed output's old lane at cycle s")
                continue
            if item.banks != [old_bank] or not item.masks[old_bank] >> output & 1:
                continue
            if item.sop[1] < s_lo and item.end[0] >= s_hi:
                move_lo = max(move_lo, item.end[0] + c.CORE_STEP_NS)
                move_hi = max(move_hi, item.end[1] + c.CORE_STEP_NS)
            elif item.sop[0] < s_hi and item.end[1] >= s_lo:
                self.issue(where, frame_label(item.frame), "selector", "settled", "old frame ends at cycle s")
                move_hi = max(move_hi, item.end[1] + c.CORE_STEP_NS)

        # New lane from the first start tagged with the new bank
        taken = []
        for item in inside:
            if item.banks != [swap.new_bank]:
                if any(bank != swap.new_bank and mask >> output & 1 for bank, mask in item.masks.items()) \
                        or item.masks.get(swap.new_bank, 0) >> output & 1:
                    self.issue(where, frame_label(item.frame), "selector", "one bank",
                               "start on a changed output's new lane at cycle s")
                continue
            addressed = item.masks[swap.new_bank] >> output & 1
            if item.sop[0] >= move_hi:
                taken.append((item, True))
            elif item.sop[1] < move_lo:
                if addressed:
                    segment.count_at(c.remap_counter(output), item.sop[1])
                    self.lost_starts.append((segment.index, output, item))
            elif addressed:
                self.issue(where, frame_label(item.frame), "selector", "clear of the move", "start at the move")
        return taken

    # ------------------------------------------------------------------------
    # Writer, delay line and reader
    # ------------------------------------------------------------------------
    def _output(self, segment, output, lanes):
        where = "out %d" % output
        origin = segment.tx_origin
        local_end = segment.local_end()
        run_end = segment.local(self.stimulus.end_ns)
        queue = []                          # (release time, words)
        previous_end = None                 # (lo, hi) pin time of the last end symbol
        pending, arms = None, sorted(segment.inject_arms[output])
        selected = self._selected(segment, output, lanes)
        pins = [item.pin for item, _ in selected if any(mask >> output & 1 for mask in item.masks.values())]
        for item, certain in selected:
            label = frame_label(item.frame)
            if not any(mask >> output & 1 for mask in item.masks.values()):
                continue
            if not certain:
                self.issue(where, label, "source", "settled", "source change lands at this frame")
                continue

            # Acceptance, mode and L from each bank the frame can take
            window = (item.t_rx, item.t_rx + c.DECIDE_NS)
            choices = set()
            try:
                for bank, mask in item.masks.items():
                    control = segment.out_ctrl[output][bank].value(*window, extract=lambda value: value & 3)
                    latency = segment.out_latency[output][bank].value(*window)
                    if not mask >> output & 1 or not control & 1:
                        choices.add(None)
                    elif control & 2 and not item.tvalid:
                        choices.add("refused")
                    else:
                        choices.add((control >> 1 & 1, latency))
            except Ambiguous as reason:
                self.issue(where, label, "writer", "settled", str(reason))
                continue
            if "refused" in choices and len(choices) > 1:
                self.issue(where, label, "writer", "one outcome", "mode 1 refusal in one bank only")
                continue
            if choices == {"refused"}:
                segment.count(c.out_counter(output, c.C_OUT_NOT_ACCEPTED))
                continue
            maybe_absent = None in choices
            choices = sorted(choice for choice in choices if choice is not None)
            if not choices:
                continue
            if len(choices) > 1 or maybe_absent:
                self.result.undecided += 1
            if len(choices) > 1 or maybe_absent:
                if segment.inject_arms[output]:
                    self.issue(where, label, "injection", "no swap window", "not modelled")
                    continue
            mode, latency = choices[0]
            t_rx = item.t_rx
            release, late, time_error = release_time(item, mode, latency)

            # Delay-line room
            need = frame_words(item.frame.length)
            certain_words = sum(words for freed, words in queue if freed > window[1] + c.RELEASE_GUARD_NS)
            maybe_words = sum(words for freed, words in queue
                              if window[0] - c.RELEASE_GUARD_NS <= freed <= window[1] + c.RELEASE_GUARD_NS)
            if certain_words + need > c.DELAY_WORDS:
                segment.count(c.out_counter(output, c.C_OUT_DROPPED))
                continue
            if certain_words + maybe_words + need > c.DELAY_WORDS:
                self.issue(where, label, "room", "settled", "delay line full within the guard")
                continue

            # Injected errors
            writes = frame_writes(item.pin, item.frame.length)
            try:
                hits, pending, arms = inject_hits(segment.inject, pending, arms, writes)
            except Ambiguous as reason:
                self.issue(where, label, "injection", "settled", str(reason))
                pending = None
                continue
            hits = [hit for hit in hits if hit.damaging]
            effect = self._inject_effect(where, label, item, hits, writes, previous_end, pins)
            if effect == "unknown":
                continue
            for hit in hits:
                if not hit.double and hit.kind != "writeback":
                    segment.count(c.out_counter(output, c.C_OUT_SEC))
            if effect == "flush":
                segment.count(c.out_counter(output, c.C_OUT_DED))
                segment.count(c.out_counter(output, c.C_OUT_FLUSH))
                if late:
                    segment.count(c.out_counter(output, c.C_OUT_LATE))
                if time_error:
                    segment.count(c.out_counter(output, c.C_OUT_TIME_ERROR))
                queue = [(freed, words) for freed, words in queue if freed > window[0] - c.RELEASE_GUARD_NS]
                queue.append((writes[-1][3], need))
                continue
            cut_at = None
            if isinstance(effect, int):
                segment.count(c.out_counter(output, c.C_OUT_DED))
                cut_at = c.HEADER_BYTES + c.WORD_BYTES * effect
            end_symbols = (item.end_lo, item.end_hi) if cut_at is None else (1 + cut_at, 1 + cut_at)

            # Departure slot, and the slots of the other permitted releases
            departures = []
            for alternative in [release] + [release_time(item, *choice)[0] for choice in choices[1:]]:
                if previous_end is None:
                    departures.append(next_slot(alternative, origin))
                else:
                    departures.append(next_slot(max(alternative, previous_end[0] + c.IDLE_GAP_NS), origin))
                    if departures[-1] != next_slot(max(alternative, previous_end[1] + c.IDLE_GAP_NS), origin):
                        departures[-1] = None
            if None in departures:
                self.issue(where, label, "departure", "settled", "previous frame end unknown")
                continue
            departure = departures[0]
            end_lo = min(departures) + c.SYMBOL_NS * end_symbols[0]
            end_hi = max(departures) + c.SYMBOL_NS * end_symbols[1]
            if cut_at is not None and next_header(item, pins) <= end_hi:
                self.issue(where, label, "injection", "frame alone in the line", "next frame before the abort")
                continue
            if maybe_absent and previous_end is not None:
                end_lo = min(end_lo, previous_end[0])
            previous_end = (end_lo, end_hi)
            if departure - release > c.HELD_NS:
                segment.count_at(c.remap_counter(output), departure)
                self.held.append((segment.index, output, item))
            queue = [(freed, words) for freed, words in queue if freed > window[0] - c.RELEASE_GUARD_NS]
            queue.append((end_hi, need))

            # A reset or the end of the run may cut the frame
            if local_end is not None and departure >= local_end + c.P_OUT_NS:
                continue
            if departure >= run_end:
                continue
            optional = (local_end is not None and end_hi + c.P_OUT_NS >= local_end) or end_hi >= run_end
            hidden = not optional and any(start <= end_hi + c.P_OUT_NS and departure <= stop
                                          for start, stop in self.transmit_outages(segment, output))
            optional = optional or hidden

            # Egress stamp and CRC
            try:
                alternatives = []
                for number, moment in enumerate(departures):
                    _, offset = segment.time_base(moment - c.READ_AHEAD_NS, moment)
                    bytes_out, care = egress_bytes(item, moment, offset)
                    if number == 0:
                        data = bytes_out
                    else:
                        alternatives.append((moment, bytes(bytes_out)))
            except Ambiguous as reason:
                self.issue(where, label, "egress stamp", "settled", str(reason))
                continue
            end_kind = "good" if item.status == c.ST_GOOD else "abort"
            if cut_at is not None:
                del data[cut_at:]
                del care[cut_at:]
                end_kind = "abort"

            if end_kind == "abort":
                segment.count(c.out_counter(output, c.C_OUT_ABORTED))
            else:
                segment.count(c.out_counter(output, c.C_OUT_SENT))
            if late:
                segment.count(c.out_counter(output, c.C_OUT_LATE))
            if time_error:
                segment.count(c.out_counter(output, c.C_OUT_TIME_ERROR))
            self.result.frames.append(Predicted(
                segment=segment.index, output=output, source=item.link, label=label,
                t_rx=t_rx, release=Fraction(release), departure=departure, end_kind=end_kind,
                data=bytes(data), care=care, exact_length=item.exact_length,
                late=late, time_error=time_error, optional=optional, hidden=hidden,
                alternatives=alternatives, maybe_absent=maybe_absent))

    def _inject_effect(self, where, label, item, hits, writes, previous_end, pins):
        """What the injections on one frame do.

        Returns None for no change, "flush" for a header double error, the
        word index for a payload double error, or "unknown" after reporting
        an issue.  Single errors are corrected and change nothing.  Double
        errors and a damaged write-back are modelled only for a frame alone
        in its delay line: the frame ahead has left before the header is
        written, and the next frame's header comes after this one is gone.
        """
        if not hits:
            return None
        if not item.exact_length or item.status != c.ST_GOOD:
            self.issue(where, label, "injection", "good frame", "error in a damaged frame not modelled")
            return "unknown"
        if not any(hit.double or hit.kind == "writeback" for hit in hits):
            return None
        alone = (previous_end is None or previous_end[1] < writes[0][2]) \
            and next_header(item, pins) > writes[-1][3]
        if len(hits) > 1 or not alone:
            self.issue(where, label, "injection", "frame alone in the line", "not modelled")
            return "unknown"
        hit = hits[0]
        if hit.kind == "writeback":
            return None
        if hit.kind == "header":
            return "flush"
        return hit.word

    # ------------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------------
    def run(self):
        self._apply_host()
        self._time_base()
        pairs = self._match_rx()
        arrivals = self._arrivals(pairs)
        self._apply_banked(self._router_spans(arrivals))
        self.result.received = sum(len(items) for items in arrivals.values())
        for segment in self.segments:
            lanes = {}
            for link in range(c.LINKS):
                items = arrivals.get((segment.index, link), [])
                lanes[link] = self._route(segment, link, items)
            for output in range(c.OUTPUTS):
                self._output(segment, output, lanes)
            self.result.counters.append(dict(segment.counters))
            self.result.events.append({index: sorted(times) for index, times in segment.events.items()})
            self.result.swaps.append(list(segment.swaps))
        self.result.frames.sort(key=lambda frame: (frame.segment, frame.output, frame.departure))
        return self.result


def predict(stimulus, log, nominal_offsets=False):
    """Predict every output frame; returns a Prediction.

    Raises ModelInputError when the log lacks an epoch, txslot or offset
    record that the prediction needs.  With nominal_offsets a segment that
    has no offset record takes the predicted offsets (used by ideal only).
    """
    return Model(stimulus, log, nominal_offsets).run()
