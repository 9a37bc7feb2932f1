# ----------------------------------------------------------------------------
# stim.py  Stimulus file parser and writer
# ----------------------------------------------------------------------------
"""Stimulus files (tests/cases/*.stim).

One directive a line, '#' starts a comment, times are integer ns of
simulation time.  Hex fields take an optional 0x prefix.

    seed <n>
    end <t_ns>
    link <i> phase_ps <0..1999> delay_ns <d> [wander_ppm <w>]
    sync first_ns <t> period_ns <p> prog <hex64>
    host <t_ns> write <addr_hex> <data_hex> [after_reset]
    host <t_ns> read <addr_hex> [expect <data_hex> [mask <hex>]] [after_reset]
    frame <link> <t_ns> path <p> len <bytes> seed <s> [stamp <hex>]
          [crc_err] [code_err <byte>] [trunc <bytes>] [abort]
    event <t_ns> relink <link> | reset core | reset side left|right
          | link_down <link> <dur_ns> | pll_loss <dur_ns>
    phy <port> phase_ps <0..7999> | ppm_at <t_ns> <ppm> | stop <t_ns> <dur_ns>
    eth <port> <t_ns> len <bytes> seed <s> [da <hex12>] [sa <hex12>]
          [tag <hex4>] [type <hex4>] [ptp <type> corr <hex16>] [fcs_err]
          [rx_er <byte>] [pre <k>] [gap <g>] [after_reset]
    cfrm <id> len <bytes> seed <s> [da ..] [sa ..] [tag ..] [type ..]
          [ptp <type> corr <hex16>] [fcs_err]
    frag <link> <t_ns> <id> <offset> <count> first|next more|last|abort
          [flip <byte>] [code_err <byte>]

parse_stimulus() is strict: an unknown or malformed line raises StimulusError
naming its line number.  Frame flags are read as follows by the model:
crc_err inverts bit 0 of the first CRC byte, code_err <b> replaces the byte
at index b (counted from header byte 0) by an invalid code group, trunc <n>
sends only the first n bytes after the start symbol, and abort ends the frame
with K30.7 instead of K29.7.  A host transfer or eth frame marked
after_reset waits from its time for the end of the reset that is then
asserted (reg_clk, or the port's receive reset) and starts in the first
cycle after it.  pll_loss stops the reference clock for <dur_ns>, which
resets the slice as RESET_N does.  Ethernet and control frames are built by
ethframe.build_frame(); the meaning of every Ethernet field is fixed in the
model README.
"""

from dataclasses import dataclass, field
from typing import List, Optional

from . import constants as c
from .ethframe import build_frame, ethertype_position


# Events that reset the whole slice
CORE_RESETS = ("reset_core", "pll_loss")


class StimulusError(Exception):
    """A stimulus line that is unknown or malformed."""


@dataclass
class LinkSpec:
    """Link partner: bit-grid phase, backplane delay and phase wander."""
    index: int
    phase_ps: int
    delay_ns: int
    wander_ppm: float = 0.0
    line: int = 0


@dataclass
class SyncSpec:
    """SYNC pulse train and the partner time-base value at its first edge."""
    first_ns: int
    period_ns: int
    prog: int
    line: int = 0


@dataclass
class HostOp:
    """One SPI transfer starting at time_ns."""
    time_ns: int
    kind: str                       # 'write' or 'read'
    address: int
    data: Optional[int] = None      # write data
    expect: Optional[int] = None    # read expectation
    mask: int = 0xFFFFFFFF
    after_reset: bool = False
    line: int = 0


@dataclass
class FrameSpec:
    """One IQ frame sent by a link partner."""
    link: int
    time_ns: int
    path: int
    length: int
    seed: int
    stamp: Optional[int] = None
    crc_err: bool = False
    code_err: Optional[int] = None
    trunc: Optional[int] = None
    abort: bool = False
    line: int = 0

    def payload(self):
        """Payload bytes, byte k = (seed * 131 + k * 7) mod 256."""
        base = self.seed * 131
        return bytes((base + k * 7) & 0xFF for k in range(self.length))


@dataclass
class Event:
    """Relink, core or side reset, or a link outage."""
    time_ns: int
    kind: str                       # 'relink', 'reset_core', 'reset_side', 'link_down', 'pll_loss'
    link: Optional[int] = None
    side: Optional[str] = None
    duration_ns: int = 0
    line: int = 0


@dataclass
class PhySpec:
    """RGMII PHY of one port: RXC phase, frequency steps and clock stops."""
    port: int
    phase_ps: int = 0
    ppm: list = field(default_factory=list)         # (t_ns, ppm, line)
    stops: list = field(default_factory=list)       # (t_ns, dur_ns, line)
    line: int = 0


@dataclass
class FrameContent:
    """Fields of an Ethernet or control frame (ethframe.build_frame)."""
    length: int = 0
    seed: int = 0
    da: Optional[int] = None
    sa: Optional[int] = None
    tag: Optional[int] = None
    ethertype: Optional[int] = None
    ptp: Optional[int] = None
    correction: int = 0
    fcs_err: bool = False

    def data(self):
        """Frame bytes, DA through FCS."""
        return build_frame(self.length, self.seed, da=self.da, sa=self.sa, tag=self.tag,
                           ethertype=self.ethertype, ptp=self.ptp, correction=self.correction,
                           fcs_err=self.fcs_err)


@dataclass
class EthSpec(FrameContent):
    """One frame a PHY sends into an RGMII port."""
    port: int = 0
    time_ns: int = 0
    rx_er: Optional[int] = None
    preamble: int = c.PREAMBLE_BYTES
    gap: int = c.IFG_BYTES
    after_reset: bool = False
    line: int = 0


@dataclass
class ControlFrame(FrameContent):
    """Bytes of a control frame that link partners send in fragments."""
    ident: int = 0
    line: int = 0


@dataclass
class FragmentSpec:
    """One control fragment a link partner sends."""
    link: int
    time_ns: int
    ident: int
    offset: int
    count: int
    start: str                      # 'first' (K28.2) or 'next' (K28.0)
    end: str                        # 'more' (K29.7), 'last' (K23.7), 'abort' (K30.7)
    flip: Optional[int] = None
    code_err: Optional[int] = None
    line: int = 0


@dataclass
class Stimulus:
    """A whole stimulus file."""
    seed: Optional[int] = None
    end_ns: Optional[int] = None
    links: dict = field(default_factory=dict)
    sync: Optional[SyncSpec] = None
    host: List[HostOp] = field(default_factory=list)
    frames: List[FrameSpec] = field(default_factory=list)
    events: List[Event] = field(default_factory=list)
    comments: List[str] = field(default_factory=list)
    phys: dict = field(default_factory=dict)
    eth: List[EthSpec] = field(default_factory=list)
    control: dict = field(default_factory=dict)
    fragments: List[FragmentSpec] = field(default_factory=list)

    def has_ethernet(self):
        return bool(self.eth or self.fragments or self.phys)


# ----------------------------------------------------------------------------
# Field readers
# ----------------------------------------------------------------------------
def _integer(text, what, line, low=None, high=None):
    try:
        if text.lower().startswith(("0x", "-0x")):
            raise ValueError
        value = int(text, 10)
    except ValueError:
        raise StimulusError("line %d: %s is not a decimal integer: %r" % (line, what, text))
    if (low is not None and value < low) or (high is not None and value > high):
        raise StimulusError("line %d: %s %d out of range" % (line, what, value))
    return value


def _hex(text, what, line, bits):
    body = text[2:] if text.lower().startswith("0x") else text
    if not body or any(ch not in "0123456789abcdefABCDEF" for ch in body):
        raise StimulusError("line %d: %s is not hex: %r" % (line, what, text))
    value = int(body, 16)
    if value >> bits:
        raise StimulusError("line %d: %s wider than %d bits" % (line, what, bits))
    return value


def _number(text, what, line):
    try:
        return float(text)
    except ValueError:
        raise StimulusError("line %d: %s is not a number: %r" % (line, what, text))


def _expect_word(words, index, word, line):
    if index >= len(words) or words[index] != word:
        raise StimulusError("line %d: expected '%s'" % (line, word))


# ----------------------------------------------------------------------------
# Directives
# ----------------------------------------------------------------------------
def _parse_link(words, line):
    if len(words) not in (6, 8):
        raise StimulusError("line %d: link takes 5 or 7 fields" % line)
    index = _integer(words[1], "link", line, 0, 11)
    _expect_word(words, 2, "phase_ps", line)
    phase = _integer(words[3], "phase_ps", line, 0, 1999)
    _expect_word(words, 4, "delay_ns", line)
    delay = _integer(words[5], "delay_ns", line, 0)
    wander = 0.0
    if len(words) == 8:
        _expect_word(words, 6, "wander_ppm", line)
        wander = _number(words[7], "wander_ppm", line)
    return LinkSpec(index, phase, delay, wander, line)


def _parse_sync(words, line):
    if len(words) != 7:
        raise StimulusError("line %d: sync takes 6 fields" % line)
    _expect_word(words, 1, "first_ns", line)
    first = _integer(words[2], "first_ns", line, 0)
    _expect_word(words, 3, "period_ns", line)
    period = _integer(words[4], "period_ns", line, 1)
    _expect_word(words, 5, "prog", line)
    prog = _hex(words[6], "prog", line, 64)
    return SyncSpec(first, period, prog, line)


def _parse_host(words, line):
    if len(words) < 4:
        raise StimulusError("line %d: host needs a time, a kind and an address" % line)
    time_ns = _integer(words[1], "time", line, 0)
    kind = words[2]
    address = _hex(words[3], "address", line, 16)
    after_reset = words[-1] == "after_reset"
    if after_reset:
        words = words[:-1]
    if kind == "write":
        if len(words) != 5:
            raise StimulusError("line %d: host write takes address and data" % line)
        return HostOp(time_ns, kind, address, data=_hex(words[4], "data", line, 32), after_reset=after_reset,
                      line=line)
    if kind != "read":
        raise StimulusError("line %d: unknown host transfer %r" % (line, kind))
    op = HostOp(time_ns, kind, address, after_reset=after_reset, line=line)
    rest = words[4:]
    if rest:
        if len(rest) not in (2, 4) or rest[0] != "expect":
            raise StimulusError("line %d: host read takes [expect <data> [mask <hex>]]" % line)
        op.expect = _hex(rest[1], "expect", line, 32)
        if len(rest) == 4:
            if rest[2] != "mask":
                raise StimulusError("line %d: expected 'mask'" % line)
            op.mask = _hex(rest[3], "mask", line, 32)
    return op


def _parse_frame(words, line):
    if len(words) < 9:
        raise StimulusError("line %d: frame needs link, time, path, len and seed" % line)
    frame = FrameSpec(link=_integer(words[1], "link", line, 0, 11),
                      time_ns=_integer(words[2], "time", line, 0),
                      path=0, length=0, seed=0, line=line)
    _expect_word(words, 3, "path", line)
    frame.path = _integer(words[4], "path", line, 0, 0xFFFF)
    _expect_word(words, 5, "len", line)
    frame.length = _integer(words[6], "len", line, 0, 0xFFFF)
    _expect_word(words, 7, "seed", line)
    frame.seed = _integer(words[8], "seed", line, 0)
    seen = set()
    index = 9
    while index < len(words):
        word = words[index]
        if word in seen:
            raise StimulusError("line %d: frame option %s given twice" % (line, word))
        seen.add(word)
        if word in ("crc_err", "abort"):
            setattr(frame, word, True)
            index += 1
            continue
        if word not in ("stamp", "code_err", "trunc") or index + 1 >= len(words):
            raise StimulusError("line %d: unknown or incomplete frame option %r" % (line, word))
        if word == "stamp":
            frame.stamp = _hex(words[index + 1], "stamp", line, 32)
        else:
            setattr(frame, word, _integer(words[index + 1], word, line, 0))
        index += 2
    total = 8 + frame.length + 4
    if frame.code_err is not None and frame.code_err >= total:
        raise StimulusError("line %d: code_err beyond the frame" % line)
    if frame.trunc is not None and frame.trunc >= total:
        raise StimulusError("line %d: trunc must be shorter than the frame" % line)
    return frame


def _parse_event(words, line):
    if len(words) < 3:
        raise StimulusError("line %d: event needs a time and a kind" % line)
    time_ns = _integer(words[1], "time", line, 0)
    kind = words[2]
    if kind == "relink" and len(words) == 4:
        return Event(time_ns, "relink", link=_integer(words[3], "link", line, 0, 11), line=line)
    if kind == "reset" and len(words) == 4 and words[3] == "core":
        return Event(time_ns, "reset_core", line=line)
    if kind == "reset" and len(words) == 5 and words[3] == "side" and words[4] in ("left", "right"):
        return Event(time_ns, "reset_side", side=words[4], line=line)
    if kind == "link_down" and len(words) == 5:
        return Event(time_ns, "link_down", link=_integer(words[3], "link", line, 0, 11),
                     duration_ns=_integer(words[4], "duration", line, 1), line=line)
    if kind == "pll_loss" and len(words) == 4:
        return Event(time_ns, "pll_loss", duration_ns=_integer(words[3], "duration", line, 1), line=line)
    raise StimulusError("line %d: malformed event" % line)


def _parse_phy(words, line, phys):
    if len(words) < 4:
        raise StimulusError("line %d: phy needs a port and a setting" % line)
    port = _integer(words[1], "port", line, 0, c.PORTS - 1)
    spec = phys.setdefault(port, PhySpec(port, line=line))
    kind = words[2]
    if kind == "phase_ps" and len(words) == 4:
        spec.phase_ps = _integer(words[3], "phase_ps", line, 0, 7999)
    elif kind == "ppm_at" and len(words) == 5:
        time_ns = _integer(words[3], "time", line, 0)
        ppm = _number(words[4], "ppm", line)
        if not -200 <= ppm <= 200 or round(ppm * 1000) != ppm * 1000:
            raise StimulusError("line %d: ppm must lie in -200..200 with at most 3 decimals" % line)
        spec.ppm.append((time_ns, ppm, line))
    elif kind == "stop" and len(words) == 5:
        spec.stops.append((_integer(words[3], "time", line, 0), _integer(words[4], "duration", line, 1), line))
    else:
        raise StimulusError("line %d: malformed phy line" % line)


def _parse_content(words, index, content, line, allowed):
    """Frame options from words[index:] into content; returns unknown options as a dict."""
    seen = set()
    extra = {}
    while index < len(words):
        word = words[index]
        if word in seen:
            raise StimulusError("line %d: option %s given twice" % (line, word))
        seen.add(word)
        if word not in allowed:
            raise StimulusError("line %d: unknown option %r" % (line, word))
        if word == "fcs_err":
            content.fcs_err = True
            index += 1
            continue
        if word == "after_reset":
            extra[word] = 1
            index += 1
            continue
        if word == "ptp":
            if index + 3 >= len(words) or words[index + 2] != "corr":
                raise StimulusError("line %d: ptp takes <type> corr <hex16>" % line)
            content.ptp = _integer(words[index + 1], "ptp type", line, 0, 15)
            content.correction = _hex(words[index + 3], "corr", line, 64)
            index += 4
            continue
        if index + 1 >= len(words):
            raise StimulusError("line %d: option %s needs a value" % (line, word))
        text = words[index + 1]
        if word in ("da", "sa"):
            setattr(content, word, _hex(text, word, line, 48))
        elif word == "tag":
            content.tag = _hex(text, "tag", line, 16)
        elif word == "type":
            content.ethertype = _hex(text, "type", line, 16)
        else:
            extra[word] = _integer(text, word, line, 0)
        index += 2
    if content.ptp is not None and content.ethertype is not None:
        raise StimulusError("line %d: ptp and type exclude each other" % line)
    body = content.length - c.FCS_BYTES
    at = ethertype_position(content.tag is not None)
    limits = [(content.tag is not None, 20, "tag"), (content.ptp is not None, at + 18 + c.FCS_BYTES, "ptp"),
              (content.ethertype is not None, at + 2 + c.FCS_BYTES, "type"),
              (content.da is not None, 10, "da"), (content.sa is not None, 16, "sa")]
    for given, least, name in limits:
        if given and content.length < least:
            raise StimulusError("line %d: %s needs len >= %d" % (line, name, least))
    if body < 1:
        raise StimulusError("line %d: len below 5" % line)
    return extra


def _parse_eth(words, line):
    if len(words) < 7:
        raise StimulusError("line %d: eth needs port, time, len and seed" % line)
    spec = EthSpec(port=_integer(words[1], "port", line, 0, c.PORTS - 1),
                   time_ns=_integer(words[2], "time", line, 0), line=line)
    _expect_word(words, 3, "len", line)
    spec.length = _integer(words[4], "len", line, 5, c.ETH_BUILD_MAX)
    _expect_word(words, 5, "seed", line)
    spec.seed = _integer(words[6], "seed", line, 0, 0xFFFFFFFF)
    extra = _parse_content(words, 7, spec, line,
                           {"da", "sa", "tag", "type", "ptp", "fcs_err", "rx_er", "pre", "gap", "after_reset"})
    spec.after_reset = "after_reset" in extra
    if "rx_er" in extra:
        if extra["rx_er"] >= spec.length:
            raise StimulusError("line %d: rx_er beyond the frame" % line)
        spec.rx_er = extra["rx_er"]
    spec.preamble = extra.get("pre", c.PREAMBLE_BYTES)
    if not 1 <= spec.preamble <= c.PREAMBLE_BYTES:
        raise StimulusError("line %d: pre must be 1..7" % line)
    spec.gap = extra.get("gap", c.IFG_BYTES)
    if spec.gap < c.IFG_BYTES:
        raise StimulusError("line %d: gap below 12 bytes" % line)
    return spec


def _parse_cfrm(words, line):
    if len(words) < 6:
        raise StimulusError("line %d: cfrm needs id, len and seed" % line)
    spec = ControlFrame(ident=_integer(words[1], "id", line, 0), line=line)
    _expect_word(words, 2, "len", line)
    spec.length = _integer(words[3], "len", line, 5, c.ETH_BUILD_MAX)
    _expect_word(words, 4, "seed", line)
    spec.seed = _integer(words[5], "seed", line, 0, 0xFFFFFFFF)
    _parse_content(words, 6, spec, line, {"da", "sa", "tag", "type", "ptp", "fcs_err"})
    return spec


def _parse_frag(words, line):
    if len(words) < 8:
        raise StimulusError("line %d: frag needs link, time, id, offset, count, start and end" % line)
    spec = FragmentSpec(link=_integer(words[1], "link", line, 0, 11), time_ns=_integer(words[2], "time", line, 0),
                        ident=_integer(words[3], "id", line, 0), offset=_integer(words[4], "offset", line, 0),
                        count=_integer(words[5], "count", line, 0, c.FRAGMENT_BYTES_MAX),
                        start=words[6], end=words[7], line=line)
    if spec.start not in ("first", "next"):
        raise StimulusError("line %d: fragment start must be first or next" % line)
    if spec.end not in ("more", "last", "abort"):
        raise StimulusError("line %d: fragment end must be more, last or abort" % line)
    index = 8
    while index < len(words):
        word = words[index]
        if word not in ("flip", "code_err") or index + 1 >= len(words) or getattr(spec, word) is not None:
            raise StimulusError("line %d: unknown, repeated or incomplete fragment option %r" % (line, word))
        value = _integer(words[index + 1], word, line, 0)
        if value >= spec.count:
            raise StimulusError("line %d: %s beyond the fragment" % (line, word))
        setattr(spec, word, value)
        index += 2
    return spec


def parse_stimulus(text):
    """Parse stimulus text and return a Stimulus; raises StimulusError."""
    stimulus = Stimulus()
    for number, raw in enumerate(text.splitlines(), start=1):
        body = raw.split("#", 1)[0].strip()
        if raw.lstrip().startswith("#"):
            stimulus.comments.append(raw.strip())
        if not body:
            continue
        words = body.split()
        head = words[0]
        if head == "seed":
            if len(words) != 2 or stimulus.seed is not None:
                raise StimulusError("line %d: one seed <n> per file" % number)
            stimulus.seed = _integer(words[1], "seed", number, 0)
        elif head == "end":
            if len(words) != 2 or stimulus.end_ns is not None:
                raise StimulusError("line %d: one end <t_ns> per file" % number)
            stimulus.end_ns = _integer(words[1], "end", number, 1)
        elif head == "link":
            spec = _parse_link(words, number)
            if spec.index in stimulus.links:
                raise StimulusError("line %d: link %d given twice" % (number, spec.index))
            stimulus.links[spec.index] = spec
        elif head == "sync":
            if stimulus.sync is not None:
                raise StimulusError("line %d: one sync line per file" % number)
            stimulus.sync = _parse_sync(words, number)
        elif head == "host":
            stimulus.host.append(_parse_host(words, number))
        elif head == "frame":
            stimulus.frames.append(_parse_frame(words, number))
        elif head == "event":
            stimulus.events.append(_parse_event(words, number))
        elif head == "phy":
            _parse_phy(words, number, stimulus.phys)
        elif head == "eth":
            stimulus.eth.append(_parse_eth(words, number))
        elif head == "cfrm":
            spec = _parse_cfrm(words, number)
            if spec.ident in stimulus.control:
                raise StimulusError("line %d: control frame %d defined twice" % (number, spec.ident))
            stimulus.control[spec.ident] = spec
        elif head == "frag":
            stimulus.fragments.append(_parse_frag(words, number))
        else:
            raise StimulusError("line %d: unknown directive %r" % (number, head))
    if stimulus.end_ns is None:
        raise StimulusError("no end directive")
    for frame in stimulus.frames:
        if frame.link not in stimulus.links:
            raise StimulusError("line %d: frame on link %d, which has no link line" % (frame.line, frame.link))
    for fragment in stimulus.fragments:
        if fragment.link not in stimulus.links:
            raise StimulusError("line %d: fragment on link %d, which has no link line"
                                % (fragment.line, fragment.link))
        frame = stimulus.control.get(fragment.ident)
        if frame is None:
            raise StimulusError("line %d: control frame %d is not defined" % (fragment.line, fragment.ident))
        if fragment.offset + fragment.count > frame.length:
            raise StimulusError("line %d: fragment beyond its frame" % fragment.line)
    for spec in stimulus.phys.values():
        spec.ppm.sort()
        spec.stops.sort()
    stimulus.host.sort(key=lambda op: (op.time_ns, op.line))
    stimulus.eth.sort(key=lambda frame: (frame.time_ns, frame.line))
    stimulus.fragments.sort(key=lambda fragment: (fragment.time_ns, fragment.line))
    stimulus.frames.sort(key=lambda frame: (frame.time_ns, frame.link, frame.line))
    stimulus.events.sort(key=lambda event: (event.time_ns, event.line))
    return stimulus


def read_stimulus(path):
    """Parse the stimulus file at path."""
    with open(path) as handle:
        return parse_stimulus(handle.read())


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def format_frame(frame):
    """Return the directive line of one frame."""
    words = ["frame", str(frame.link), str(frame.time_ns), "path", str(frame.path),
             "len", str(frame.length), "seed", str(frame.seed)]
    if frame.stamp is not None:
        words += ["stamp", "0x%08x" % frame.stamp]
    if frame.crc_err:
        words.append("crc_err")
    if frame.code_err is not None:
        words += ["code_err", str(frame.code_err)]
    if frame.trunc is not None:
        words += ["trunc", str(frame.trunc)]
    if frame.abort:
        words.append("abort")
    return " ".join(words)


def format_host(op):
    """Return the directive line of one host transfer."""
    if op.kind == "write":
        text = "host %d write 0x%04x 0x%08x" % (op.time_ns, op.address, op.data)
    else:
        text = "host %d read 0x%04x" % (op.time_ns, op.address)
        if op.expect is not None:
            text += " expect 0x%08x" % op.expect
            if op.mask != 0xFFFFFFFF:
                text += " mask 0x%08x" % op.mask
    return text + " after_reset" if op.after_reset else text


def format_event(event):
    """Return the directive line of one event."""
    if event.kind == "relink":
        return "event %d relink %d" % (event.time_ns, event.link)
    if event.kind == "reset_core":
        return "event %d reset core" % event.time_ns
    if event.kind == "reset_side":
        return "event %d reset side %s" % (event.time_ns, event.side)
    if event.kind == "pll_loss":
        return "event %d pll_loss %d" % (event.time_ns, event.duration_ns)
    return "event %d link_down %d %d" % (event.time_ns, event.link, event.duration_ns)


def _content_words(content):
    words = []
    if content.da is not None:
        words += ["da", "%012x" % content.da]
    if content.sa is not None:
        words += ["sa", "%012x" % content.sa]
    if content.tag is not None:
        words += ["tag", "%04x" % content.tag]
    if content.ethertype is not None:
        words += ["type", "%04x" % content.ethertype]
    if content.ptp is not None:
        words += ["ptp", str(content.ptp), "corr", "%016x" % content.correction]
    if content.fcs_err:
        words.append("fcs_err")
    return words


def format_eth(frame):
    """Return the directive line of one Ethernet frame."""
    words = ["eth", str(frame.port), str(frame.time_ns), "len", str(frame.length), "seed", str(frame.seed)]
    words += _content_words(frame)
    if frame.rx_er is not None:
        words += ["rx_er", str(frame.rx_er)]
    if frame.preamble != c.PREAMBLE_BYTES:
        words += ["pre", str(frame.preamble)]
    if frame.gap != c.IFG_BYTES:
        words += ["gap", str(frame.gap)]
    if frame.after_reset:
        words.append("after_reset")
    return " ".join(words)


def format_control(frame):
    """Return the directive line of one control frame."""
    return " ".join(["cfrm", str(frame.ident), "len", str(frame.length), "seed", str(frame.seed)]
                    + _content_words(frame))


def format_fragment(fragment):
    """Return the directive line of one fragment."""
    words = ["frag", str(fragment.link), str(fragment.time_ns), str(fragment.ident), str(fragment.offset),
             str(fragment.count), fragment.start, fragment.end]
    if fragment.flip is not None:
        words += ["flip", str(fragment.flip)]
    if fragment.code_err is not None:
        words += ["code_err", str(fragment.code_err)]
    return " ".join(words)


def format_phy(spec):
    """Return the directive lines of one PHY."""
    lines = []
    if spec.phase_ps:
        lines.append((0, "phy %d phase_ps %d" % (spec.port, spec.phase_ps)))
    lines += [(time_ns, "phy %d ppm_at %d %s" % (spec.port, time_ns, ("%.3f" % ppm).rstrip("0").rstrip(".")))
              for time_ns, ppm, _ in spec.ppm]
    lines += [(time_ns, "phy %d stop %d %d" % (spec.port, time_ns, duration))
              for time_ns, duration, _ in spec.stops]
    return lines


def format_stimulus(stimulus, header=()):
    """Return stimulus text; header lines are written first as comments."""
    lines = ["# " + text if not text.startswith("#") else text for text in header]
    if stimulus.seed is not None:
        lines.append("seed %d" % stimulus.seed)
    lines.append("end %d" % stimulus.end_ns)
    for index in sorted(stimulus.links):
        spec = stimulus.links[index]
        text = "link %d phase_ps %d delay_ns %d" % (index, spec.phase_ps, spec.delay_ns)
        if spec.wander_ppm:
            text += " wander_ppm %g" % spec.wander_ppm
        lines.append(text)
    if stimulus.sync is not None:
        sync = stimulus.sync
        lines.append("sync first_ns %d period_ns %d prog 0x%016x" % (sync.first_ns, sync.period_ns, sync.prog))
    for ident in sorted(stimulus.control):
        lines.append(format_control(stimulus.control[ident]))
    timed = [(op.time_ns, 0, format_host(op)) for op in stimulus.host]
    for port in sorted(stimulus.phys):
        timed += [(time_ns, 1, text) for time_ns, text in format_phy(stimulus.phys[port])]
    timed += [(frame.time_ns, 3, format_eth(frame)) for frame in stimulus.eth]
    timed += [(fragment.time_ns, 2, format_fragment(fragment)) for fragment in stimulus.fragments]
    timed += [(event.time_ns, 1, format_event(event)) for event in stimulus.events]
    timed += [(frame.time_ns, 2, format_frame(frame)) for frame in stimulus.frames]
    lines += [text for _, _, text in sorted(timed, key=lambda item: (item[0], item[1]))]
    return "\n".join(lines) + "\n"


def write_stimulus(path, stimulus, header=()):
    """Write stimulus to path with the given header comment lines."""
    with open(path, "w") as handle:
        handle.write(format_stimulus(stimulus, header))
