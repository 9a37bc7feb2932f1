#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stim2vec.py  Stimulus file to testbench vector file
# ----------------------------------------------------------------------------
"""Turn a .stim file into the integer vectors that tb_top.v reads.

The IQ, host and event lines are read by the model's own parser, so the
testbench and the model never read them differently.  Payload bytes and
default stamps of IQ frames are left to the link partner, because a default
stamp depends on the true pin time of the start symbol after slot rounding
and phase wander.

The Ethernet lines (phy, eth, cfrm, frag) are read here as well, and their
frame bytes built from the frame builder of the stimulus format.  When the
model parses these lines too, both readings and both builds must agree on
every line, or the case is refused.  The bytes go to one byte file per PHY
port (OUT.vec.phyP) and per link (OUT.vec.linkL).  Every byte record opens
with the stimulus line and the byte count, so a reader that loses step
stops the run instead of sending wrong bytes.
"""

import glob
import os
import sys
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from typing import Optional

try:
    from fhs_model.stim import Stimulus, StimulusError, parse_stimulus
except ImportError as error:
    sys.stderr.write("stim2vec: cannot import fhs_model.stim (%s); "
                     "run with PYTHONPATH=tests/model\n" % error)
    sys.exit(2)

VEC_END = 0
VEC_LINK = 1
VEC_SYNC = 2
VEC_HOST_WRITE = 3
VEC_HOST_READ = 4
VEC_FRAME = 5
VEC_RELINK = 6
VEC_RESET_CORE = 7
VEC_RESET_SIDE = 8
VEC_LINK_DOWN = 9
VEC_PHY = 10
VEC_PHY_PPM = 11
VEC_PHY_STOP = 12
VEC_ETH = 13
VEC_FRAG = 14
VEC_PLL_LOSS = 15

FIELDS = 9

# Wander is given in ppm of a bit per ns and the partner steps it once a
# bit (2 ns) in attoseconds, so one ppm is 4000 as a bit.
AS_PER_BIT_PER_PPM = 4000

ETH_DIRECTIVES = ("phy", "eth", "cfrm", "frag")
PORTS = 2
FRAME_MIN, FRAME_MAX = 5, 2000
FRAGMENT_COUNT_MAX = 48
START_CODES = {"first": 0, "next": 1}
END_CODES = {"more": 0, "last": 1, "abort": 2}


def vector(kind, time_ps, *fields):
    values = list(fields) + [0] * (FIELDS - len(fields))
    return (kind, time_ps) + tuple(values)


# ============================================================================
# Frame builder
# ============================================================================

def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


@dataclass
class FrameContent:
    """Frame options shared by eth and cfrm lines."""
    length: int = 0
    seed: int = 0
    da: Optional[int] = None
    sa: Optional[int] = None
    tag: Optional[int] = None
    ether_type: Optional[int] = None
    ptp_type: Optional[int] = None
    correction: Optional[int] = None
    fcs_err: bool = False


def generator(seed, index):
    return (seed * 167 + index * 13 + (index >> 8) * 59) & 0xFF


def build_frame(content):
    """Frame bytes from the first DA byte through the FCS."""
    body_length = content.length - 4
    body = [generator(content.seed, index) for index in range(body_length)]

    def place(position, values):
        for offset, value in enumerate(values):
            if position + offset < body_length:
                body[position + offset] = value

    def address(value):
        return list(value.to_bytes(6, "big"))

    if content.da is not None:
        place(0, address(content.da))
    elif body_length > 0:
        body[0] &= 0xFE
    if content.sa is not None:
        place(6, address(content.sa))
    elif body_length > 6:
        body[6] &= 0xFE

    type_at = 12
    if content.tag is not None:
        place(12, [0x81, 0x00, content.tag >> 8, content.tag & 0xFF])
        type_at = 16
    if content.ptp_type is not None:
        ether_type = 0x88F7
    elif content.ether_type is not None:
        ether_type = content.ether_type
    else:
        ether_type = 0x88B5
    place(type_at, [ether_type >> 8, ether_type & 0xFF])

    if content.ptp_type is not None:
        place(type_at + 2, [content.ptp_type, 0x02, 0x00, 0x2C, 0, 0, 0, 0])
        place(type_at + 10, list(content.correction.to_bytes(8, "big")))

    fcs = list(crc32(bytes(body)).to_bytes(4, "little"))
    if content.fcs_err:
        fcs[0] ^= 0x01
    return bytes(body + fcs)


# ============================================================================
# Ethernet directives
# ============================================================================

@dataclass
class PhySpec:
    port: int
    phase_ps: int = 0
    line: int = 0


@dataclass
class EthFrame:
    port: int
    time_ns: int
    content: FrameContent
    rx_er: Optional[int] = None
    preamble: int = 7
    gap: int = 12
    after_reset: bool = False
    line: int = 0


@dataclass
class Fragment:
    link: int
    time_ns: int
    frame_id: int
    offset: int
    count: int
    start: str
    end: str
    flip: Optional[int] = None
    code_err: Optional[int] = None
    line: int = 0


@dataclass
class EthStimulus:
    phys: dict = field(default_factory=dict)
    ppm: list = field(default_factory=list)          # (time_ns, port, milli_ppm, line)
    stops: list = field(default_factory=list)        # (time_ns, port, duration_ns, line)
    frames: list = field(default_factory=list)
    control: dict = field(default_factory=dict)      # id -> (FrameContent, line)
    fragments: list = field(default_factory=list)


def _integer(text, what, line, low=None, high=None):
    try:
        if text.lower().startswith(("0x", "-0x", "+")):
            raise ValueError
        value = int(text, 10)
    except ValueError:
        raise StimulusError("line %d: %s is not a decimal integer: %r" % (line, what, text))
    if (low is not None and value < low) or (high is not None and value > high):
        raise StimulusError("line %d: %s %d out of range" % (line, what, value))
    return value


def _hex(text, what, line, digits):
    body = text[2:] if text.lower().startswith("0x") else text
    if not body or len(body) > digits or any(ch not in "0123456789abcdefABCDEF" for ch in body):
        raise StimulusError("line %d: %s is not hex of at most %d digits: %r" % (line, what, digits, text))
    return int(body, 16)


def _milli_ppm(text, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise StimulusError("line %d: ppm is not a decimal number: %r" % (line, text))
    if not value.is_finite() or value.as_tuple().exponent < -3:
        raise StimulusError("line %d: ppm takes at most 3 decimals: %r" % (line, text))
    if value < -200 or value > 200:
        raise StimulusError("line %d: ppm %s out of range" % (line, text))
    return int(value * 1000)


def _frame_options(words, index, line, content, extra):
    """Read frame options from words[index:]; extra maps option -> value count."""
    seen = set()
    flags = {}
    while index < len(words):
        word = words[index]
        if word in seen:
            raise StimulusError("line %d: option %s given twice" % (line, word))
        seen.add(word)
        if word == "fcs_err":
            content.fcs_err = True
            index += 1
            continue
        if word == "ptp":
            if index + 3 >= len(words) or words[index + 2] != "corr":
                raise StimulusError("line %d: ptp takes TYPE corr HEX16" % line)
            content.ptp_type = _integer(words[index + 1], "ptp type", line, 0, 15)
            content.correction = _hex(words[index + 3], "corr", line, 16)
            index += 4
            continue
        if word in ("da", "sa", "tag", "type") and index + 1 < len(words):
            digits = 12 if word in ("da", "sa") else 4
            value = _hex(words[index + 1], word, line, digits)
            setattr(content, "ether_type" if word == "type" else word, value)
            index += 2
            continue
        if word in extra and index + extra[word] < len(words):
            flags[word] = words[index + 1:index + 1 + extra[word]]
            index += 1 + extra[word]
            continue
        raise StimulusError("line %d: unknown or incomplete option %r" % (line, word))

    length = content.length
    type_at = 16 if content.tag is not None else 12
    if content.ptp_type is not None and content.ether_type is not None:
        raise StimulusError("line %d: ptp and type exclude each other" % line)
    if content.tag is not None and length < 20:
        raise StimulusError("line %d: tag needs len >= 20" % line)
    if content.ptp_type is not None and length - 4 < type_at + 18:
        raise StimulusError("line %d: ptp does not fit in len %d" % (line, length))
    if content.ether_type is not None and length - 4 < type_at + 2:
        raise StimulusError("line %d: type does not fit in len %d" % (line, length))
    if content.da is not None and length < 10:
        raise StimulusError("line %d: da needs len >= 10" % line)
    if content.sa is not None and length < 16:
        raise StimulusError("line %d: sa needs len >= 16" % line)
    return flags


def _frame_head(words, at, line):
    """len N seed S starting at words[at]."""
    if len(words) < at + 4 or words[at] != "len" or words[at + 2] != "seed":
        raise StimulusError("line %d: expected len N seed S" % line)
    content = FrameContent()
    content.length = _integer(words[at + 1], "len", line, FRAME_MIN, FRAME_MAX)
    content.seed = _integer(words[at + 3], "seed", line, 0, 0xFFFFFFFF)
    return content


def _parse_phy(words, line, eth):
    if len(words) < 4:
        raise StimulusError("line %d: malformed phy line" % line)
    port = _integer(words[1], "port", line, 0, PORTS - 1)
    kind = words[2]
    if kind == "phase_ps" and len(words) == 4:
        if port in eth.phys:
            raise StimulusError("line %d: phase of PHY %d given twice" % (line, port))
        eth.phys[port] = PhySpec(port, _integer(words[3], "phase_ps", line, 0, 7999), line)
    elif kind == "ppm_at" and len(words) == 5:
        eth.ppm.append((_integer(words[3], "time", line, 0), port, _milli_ppm(words[4], line), line))
    elif kind == "stop" and len(words) == 5:
        eth.stops.append((_integer(words[3], "time", line, 0), port,
                          _integer(words[4], "duration", line, 1), line))
    else:
        raise StimulusError("line %d: malformed phy line" % line)


def _parse_eth(words, line, eth):
    if len(words) < 7:
        raise StimulusError("line %d: eth needs port, time, len and seed" % line)
    port = _integer(words[1], "port", line, 0, PORTS - 1)
    time_ns = _integer(words[2], "time", line, 0)
    content = _frame_head(words, 3, line)
    flags = _frame_options(words, 7, line, content, {"rx_er": 1, "pre": 1, "gap": 1, "after_reset": 0})
    frame = EthFrame(port, time_ns, content, after_reset="after_reset" in flags, line=line)
    if "rx_er" in flags:
        frame.rx_er = _integer(flags["rx_er"][0], "rx_er", line, 0, content.length - 1)
    if "pre" in flags:
        frame.preamble = _integer(flags["pre"][0], "pre", line, 1, 7)
    if "gap" in flags:
        frame.gap = _integer(flags["gap"][0], "gap", line, 12)
    eth.frames.append(frame)


def _parse_cfrm(words, line, eth):
    if len(words) < 6:
        raise StimulusError("line %d: cfrm needs id, len and seed" % line)
    frame_id = _integer(words[1], "id", line, 0)
    if frame_id in eth.control:
        raise StimulusError("line %d: control frame %d defined twice" % (line, frame_id))
    content = _frame_head(words, 2, line)
    _frame_options(words, 6, line, content, {})
    eth.control[frame_id] = (content, line)


def _parse_frag(words, line, eth):
    if len(words) < 8:
        raise StimulusError("line %d: frag needs link, time, id, offset, count, start and end" % line)
    fragment = Fragment(link=_integer(words[1], "link", line, 0, 11),
                        time_ns=_integer(words[2], "time", line, 0),
                        frame_id=_integer(words[3], "id", line, 0),
                        offset=_integer(words[4], "offset", line, 0),
                        count=_integer(words[5], "count", line, 0, FRAGMENT_COUNT_MAX),
                        start=words[6], end=words[7], line=line)
    if fragment.start not in START_CODES:
        raise StimulusError("line %d: fragment start must be first or next" % line)
    if fragment.end not in END_CODES:
        raise StimulusError("line %d: fragment end must be more, last or abort" % line)
    seen = set()
    index = 8
    while index < len(words):
        word = words[index]
        if word in seen or word not in ("flip", "code_err") or index + 1 >= len(words):
            raise StimulusError("line %d: unknown, repeated or incomplete option %r" % (line, word))
        seen.add(word)
        value = _integer(words[index + 1], word, line, 0, max(fragment.count - 1, 0))
        if fragment.count == 0:
            raise StimulusError("line %d: %s in a fragment without bytes" % (line, word))
        setattr(fragment, word, value)
        index += 2
    eth.fragments.append(fragment)


def split_stimulus(text):
    """Return (text for the model parser, EthStimulus).

    Ethernet lines are blanked in the text handed on, so the model parser
    keeps every line number.
    """
    eth = EthStimulus()
    kept = []
    parsers = {"phy": _parse_phy, "eth": _parse_eth, "cfrm": _parse_cfrm, "frag": _parse_frag}
    for number, raw in enumerate(text.splitlines(), start=1):
        words = raw.split("#", 1)[0].split()
        if words and words[0] in ETH_DIRECTIVES:
            parsers[words[0]](words, number, eth)
            kept.append("")
        else:
            kept.append(raw)

    for fragment in eth.fragments:
        if fragment.frame_id not in eth.control:
            raise StimulusError("line %d: control frame %d is not defined" % (fragment.line, fragment.frame_id))
        length = eth.control[fragment.frame_id][0].length
        if fragment.offset + fragment.count > length:
            raise StimulusError("line %d: fragment runs past the end of frame %d" % (fragment.line, fragment.frame_id))
    return "\n".join(kept) + "\n", eth


# ============================================================================
# Agreement with the model
# ============================================================================

def cross_check(text, eth):
    """Raise StimulusError where the model reads an Ethernet line otherwise."""
    if not hasattr(Stimulus(), "eth"):
        return
    model = parse_stimulus(text)

    def differ(line, what):
        raise StimulusError("line %d: the model reads the %s otherwise" % (line, what))

    for port, spec in model.phys.items():
        ours = eth.phys.get(port)
        if (ours.phase_ps if ours else 0) != spec.phase_ps:
            differ(spec.line, "PHY phase")
    model_ppm = sorted((t, port, round(ppm * 1000), line) for port, spec in model.phys.items()
                       for t, ppm, line in spec.ppm)
    if model_ppm != sorted(eth.ppm):
        differ((model_ppm or eth.ppm)[0][3], "frequency steps")
    model_stops = sorted((t, port, duration, line) for port, spec in model.phys.items()
                         for t, duration, line in spec.stops)
    if model_stops != sorted(eth.stops):
        differ((model_stops or eth.stops)[0][3], "clock stops")

    frames = {frame.line: frame for frame in eth.frames}
    if set(frames) != {spec.line for spec in model.eth}:
        differ(min(set(frames) ^ {spec.line for spec in model.eth}), "eth lines")
    for spec in model.eth:
        ours = frames[spec.line]
        if (ours.port, ours.time_ns, ours.rx_er, ours.preamble, ours.gap, ours.after_reset) != \
                (spec.port, spec.time_ns, spec.rx_er, spec.preamble, spec.gap, spec.after_reset):
            differ(spec.line, "eth timing or flags")
        if build_frame(ours.content) != spec.data():
            differ(spec.line, "frame bytes")
    for ident, spec in model.control.items():
        if ident not in eth.control or build_frame(eth.control[ident][0]) != spec.data():
            differ(spec.line, "control frame bytes")
    fragments = {fragment.line: fragment for fragment in eth.fragments}
    if set(fragments) != {spec.line for spec in model.fragments}:
        differ(min(set(fragments) ^ {spec.line for spec in model.fragments}), "frag lines")
    for spec in model.fragments:
        ours = fragments[spec.line]
        if (ours.link, ours.time_ns, ours.frame_id, ours.offset, ours.count, ours.start, ours.end,
                ours.flip, ours.code_err) != (spec.link, spec.time_ns, spec.ident, spec.offset, spec.count,
                                              spec.start, spec.end, spec.flip, spec.code_err):
            differ(spec.line, "fragment")


# ============================================================================
# Conversion
# ============================================================================

def convert(stimulus, eth=None):
    """Return (vectors sorted by time, byte records per consumer)."""
    eth = eth or EthStimulus()
    fixed = [vector(VEC_END, stimulus.end_ns * 1000)]
    for index in sorted(stimulus.links):
        spec = stimulus.links[index]
        if spec.wander_ppm < 0:
            raise StimulusError("line %d: the testbench models positive wander only" % spec.line)
        step = int(round(spec.wander_ppm * AS_PER_BIT_PER_PPM))
        fixed.append(vector(VEC_LINK, 0, index, spec.phase_ps, spec.delay_ns, step))
    if stimulus.sync is not None:
        sync = stimulus.sync
        fixed.append(vector(VEC_SYNC, sync.first_ns * 1000, 0, sync.period_ns,
                            sync.prog >> 32, sync.prog & 0xFFFFFFFF))
    for port in sorted(eth.phys):
        fixed.append(vector(VEC_PHY, 0, port, eth.phys[port].phase_ps))

    # Events sort ahead of host transfers and frames at the same time, and
    # IQ frames and fragments share a rank, so a link's queue is in line order
    timed = []
    for event in stimulus.events:
        time_ps = event.time_ns * 1000
        if event.kind == "relink":
            item = vector(VEC_RELINK, time_ps, event.link)
        elif event.kind == "reset_core":
            item = vector(VEC_RESET_CORE, time_ps)
        elif event.kind == "reset_side":
            item = vector(VEC_RESET_SIDE, time_ps, 1 if event.side == "right" else 0)
        elif event.kind == "pll_loss":
            item = vector(VEC_PLL_LOSS, time_ps, event.duration_ns)
        else:
            item = vector(VEC_LINK_DOWN, time_ps, event.link, event.duration_ns)
        timed.append((time_ps, 0, event.line, item))
    for time_ns, port, milli_ppm, line in eth.ppm:
        timed.append((time_ns * 1000, 0, line, vector(VEC_PHY_PPM, time_ns * 1000, port, milli_ppm, line)))
    for time_ns, port, duration_ns, line in eth.stops:
        timed.append((time_ns * 1000, 0, line, vector(VEC_PHY_STOP, time_ns * 1000, port, duration_ns, line)))
    for op in stimulus.host:
        time_ps = op.time_ns * 1000
        if op.kind == "write":
            item = vector(VEC_HOST_WRITE, time_ps, op.address, op.data, 0, 0, int(op.after_reset))
        else:
            expect = op.expect is not None
            item = vector(VEC_HOST_READ, time_ps, op.address, int(expect),
                          op.expect if expect else 0, op.mask if expect else 0, int(op.after_reset))
        timed.append((time_ps, 1, op.line, item))
    for frame in stimulus.frames:
        time_ps = frame.time_ns * 1000
        flags = int(frame.crc_err) | (int(frame.abort) << 1)
        item = vector(VEC_FRAME, time_ps, frame.link, frame.path, frame.length,
                      frame.seed & 0xFFFFFFFF,
                      int(frame.stamp is not None), frame.stamp or 0, flags,
                      -1 if frame.code_err is None else frame.code_err,
                      -1 if frame.trunc is None else frame.trunc)
        timed.append((time_ps, 2, frame.line, item))

    records = {}
    for frame in eth.frames:
        time_ps = frame.time_ns * 1000
        item = vector(VEC_ETH, time_ps, frame.port, frame.content.length,
                      -1 if frame.rx_er is None else frame.rx_er,
                      frame.preamble, frame.gap, frame.line, int(frame.after_reset))
        timed.append((time_ps, 2, frame.line, item, "phy%d" % frame.port, build_frame(frame.content)))
    built = {frame_id: build_frame(content) for frame_id, (content, _) in eth.control.items()}
    for fragment in eth.fragments:
        time_ps = fragment.time_ns * 1000
        data = bytearray(built[fragment.frame_id][fragment.offset:fragment.offset + fragment.count])
        if fragment.flip is not None:
            data[fragment.flip] ^= 0x01
        item = vector(VEC_FRAG, time_ps, fragment.link, START_CODES[fragment.start], fragment.count,
                      END_CODES[fragment.end], -1 if fragment.code_err is None else fragment.code_err,
                      fragment.line)
        timed.append((time_ps, 2, fragment.line, item, "link%d" % fragment.link, bytes(data)))
    for link in sorted({fragment.link for fragment in eth.fragments}):
        if link not in stimulus.links:
            line = min(fragment.line for fragment in eth.fragments if fragment.link == link)
            raise StimulusError("line %d: fragment on link %d, which has no link line" % (line, link))

    timed.sort(key=lambda entry: entry[:3])
    for entry in timed:
        if len(entry) > 4:
            records.setdefault(entry[4], []).append((entry[2], entry[5]))
    return fixed + [entry[3] for entry in timed], records


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: stim2vec.py CASE.stim OUT.vec\n")
        return 2
    source, target = argv[1], argv[2]
    try:
        with open(source) as handle:
            original = handle.read()
        text, eth = split_stimulus(original)
        stimulus = parse_stimulus(text)
        cross_check(original, eth)
        vectors, records = convert(stimulus, eth)
    except (OSError, StimulusError) as error:
        sys.stderr.write("stim2vec: %s: %s\n" % (source, error))
        return 2
    with open(target, "w") as handle:
        handle.write("// generated by tb/stim2vec.py from %s, do not edit\n" % source)
        for item in vectors:
            handle.write(" ".join(str(value) for value in item) + "\n")

    # Byte files of an earlier run of the same case would be read by nobody,
    # but are removed so a build directory never shows stale bytes
    for stale in glob.glob(glob.escape(target) + ".phy*") + glob.glob(glob.escape(target) + ".link*"):
        os.remove(stale)
    for consumer, entries in records.items():
        with open("%s.%s" % (target, consumer), "w") as handle:
            for line, data in entries:
                handle.write("%d %d\n" % (line, len(data)))
                handle.write(" ".join("%02x" % byte for byte in data) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
