# ----------------------------------------------------------------------------
# log.py  Testbench log parser
# ----------------------------------------------------------------------------
"""Testbench logs, one record a line, '#' comments allowed.

    epoch <t_ps>                  sim time of the local-count epoch
    rxphase <link> <ns>           at each alignment
    offset <hex64>                when the time base loads
    txslot <t0_ns>                TX slot grid origin on local time
    rx <link> <t_local_ns> <path> start symbol first bit at the RX pin
    tx <output> <t_local_ns> <good|abort> <hex bytes, header..crc>
    read <addr> <data>
    viol <output> <t_local_ns>    scheduler rule violation
    ethin <port> <t_local_ns> <line>          SFD of a PHY frame at the pin
    cfrx <link> <t_local_ns> <line>           control fragment start at the pin
    ethtx <port> <t_local_ns> <pre> <sfd> <len> <er> <hex bytes | ->
    ethfault <port> <t_local_ns> half|er_idle|txc
    cftx <output> <t_local_ns> first|next <n> more|last|abort <hex bytes>
    rxcommit <port> <t_local_ns> <line> <stamp hex8> <head hex4>
    align <link> <t_local_ns>
    macreset <t_local_ns> <t_local_ns>     CTRL.mac_reset asserted and released at the transmitters
    rxdown <link> <t_local_ns>                alignment lost
    txdown|txup <output> <t_local_ns>         sclk reset of the output's side asserted, released
    decode <output> <t_local_ns> on|off       the sink starts or stops decoding the output
    qadmit <output> <t_local_ns> <port> <stamp hex8> <free> <0|1>
                                              queue admission at the copy start, free count compared

Local times may carry a fraction (decimal ns).  The tx bytes are one hex
string or space-separated hex bytes.  Every record keeps its position in the
file (index) and the index of the epoch before it (segment, -1 before the
first epoch), because records without a time are placed by their order.
parse_log() is strict and raises LogError with the line number.
"""

from dataclasses import dataclass
from fractions import Fraction
from typing import List, Optional


class LogError(Exception):
    """A log line that is unknown or malformed."""


@dataclass
class Record:
    """One log record.  Unused fields stay None."""
    kind: str
    index: int
    line: int
    segment: int
    link: Optional[int] = None
    time: Optional[Fraction] = None     # local ns, or ps for epoch
    value: Optional[int] = None         # phase, offset, path, address
    data: Optional[int] = None          # read data
    end_kind: Optional[str] = None      # 'good' or 'abort'
    payload: Optional[bytes] = None     # tx bytes
    port: Optional[int] = None          # RGMII port
    stim_line: Optional[int] = None     # stimulus line named by the record
    start_kind: Optional[str] = None    # cftx: 'first' or 'next'
    count: Optional[int] = None         # ethtx length, cftx byte count
    preamble: Optional[int] = None      # ethtx
    sfd: Optional[int] = None           # ethtx
    er_at: Optional[int] = None         # ethtx, -1 when no TX_ER
    stamp: Optional[int] = None         # rxcommit
    head: Optional[int] = None          # rxcommit
    what: Optional[str] = None          # ethfault
    until: Optional[Fraction] = None    # macreset release
    free: Optional[int] = None          # qadmit free words
    admitted: Optional[bool] = None     # qadmit outcome
    decoding: Optional[bool] = None     # decode on


@dataclass
class Log:
    """A parsed log: all records in file order."""
    records: List[Record]

    def of_kind(self, kind):
        """Records of one kind, in file order."""
        return [record for record in self.records if record.kind == kind]


def _integer(text, what, line, low=None, high=None):
    try:
        value = int(text, 10)
    except ValueError:
        raise LogError("line %d: %s is not a decimal integer: %r" % (line, what, text))
    if (low is not None and value < low) or (high is not None and value > high):
        raise LogError("line %d: %s %d out of range" % (line, what, value))
    return value


def _time(text, what, line):
    body = text[1:] if text.startswith("-") else text
    parts = body.split(".")
    if len(parts) > 2 or not all(part.isdigit() for part in parts) or not parts[0]:
        raise LogError("line %d: %s is not a decimal time: %r" % (line, what, text))
    return Fraction(text)


def _hex(text, what, line, bits):
    body = text[2:] if text.lower().startswith("0x") else text
    if not body or any(ch not in "0123456789abcdefABCDEF" for ch in body):
        raise LogError("line %d: %s is not hex: %r" % (line, what, text))
    value = int(body, 16)
    if value >> bits:
        raise LogError("line %d: %s wider than %d bits" % (line, what, bits))
    return value


def _bytes(words, line):
    if len(words) == 1:
        text = words[0]
    else:
        if any(len(word) != 2 for word in words):
            raise LogError("line %d: spaced tx bytes must be two hex digits each" % line)
        text = "".join(words)
    if len(text) % 2 or any(ch not in "0123456789abcdefABCDEF" for ch in text):
        raise LogError("line %d: tx bytes are not hex" % line)
    return bytes.fromhex(text)


def parse_log(text):
    """Parse log text and return a Log; raises LogError."""
    records = []
    segment = -1
    for number, raw in enumerate(text.splitlines(), start=1):
        body = raw.split("#", 1)[0].strip()
        if not body:
            continue
        words = body.split()
        kind = words[0]
        record = Record(kind=kind, index=len(records), line=number, segment=segment)
        if kind == "epoch":
            if len(words) != 2:
                raise LogError("line %d: epoch <t_ps>" % number)
            segment += 1
            record.segment = segment
            record.time = Fraction(_integer(words[1], "epoch", number, 0))
        elif kind == "rxphase":
            if len(words) != 3:
                raise LogError("line %d: rxphase <link> <ns>" % number)
            record.link = _integer(words[1], "link", number, 0, 11)
            record.value = _integer(words[2], "phase", number, 0, 19)
            if record.value % 2:
                raise LogError("line %d: rxphase must be even" % number)
        elif kind == "offset":
            if len(words) != 2:
                raise LogError("line %d: offset <hex64>" % number)
            record.value = _hex(words[1], "offset", number, 64)
        elif kind == "txslot":
            if len(words) != 2:
                raise LogError("line %d: txslot <t0_ns>" % number)
            record.time = _time(words[1], "txslot", number)
        elif kind == "rx":
            if len(words) != 4:
                raise LogError("line %d: rx <link> <t_local_ns> <path>" % number)
            record.link = _integer(words[1], "link", number, 0, 11)
            record.time = _time(words[2], "time", number)
            record.value = _integer(words[3], "path", number, 0, 0xFFFF)
        elif kind == "tx":
            if len(words) < 5:
                raise LogError("line %d: tx <output> <t_local_ns> <good|abort> <bytes>" % number)
            record.link = _integer(words[1], "output", number, 0, 11)
            record.time = _time(words[2], "time", number)
            if words[3] not in ("good", "abort"):
                raise LogError("line %d: tx end kind must be good or abort" % number)
            record.end_kind = words[3]
            record.payload = _bytes(words[4:], number)
        elif kind == "read":
            if len(words) != 3:
                raise LogError("line %d: read <addr> <data>" % number)
            record.value = _hex(words[1], "address", number, 16)
            record.data = _hex(words[2], "data", number, 32)
        elif kind in ("ethin", "cfrx"):
            if len(words) != 4:
                raise LogError("line %d: %s <unit> <t_local_ns> <line>" % (number, kind))
            if kind == "ethin":
                record.port = _integer(words[1], "port", number, 0, 1)
            else:
                record.link = _integer(words[1], "link", number, 0, 11)
            record.time = _time(words[2], "time", number)
            record.stim_line = _integer(words[3], "line", number, 1)
        elif kind == "ethtx":
            if len(words) != 8:
                raise LogError("line %d: ethtx <port> <t> <pre> <sfd> <len> <er> <bytes>" % number)
            record.port = _integer(words[1], "port", number, 0, 1)
            record.time = _time(words[2], "time", number)
            record.preamble = _integer(words[3], "pre", number, 0)
            record.sfd = _hex(words[4], "sfd", number, 8)
            record.count = _integer(words[5], "len", number, 0)
            record.er_at = _integer(words[6], "er", number, -1)
            record.payload = b"" if words[7] == "-" else _bytes(words[7:], number)
            if len(record.payload) != record.count:
                raise LogError("line %d: ethtx length %d but %d bytes" % (number, record.count,
                                                                          len(record.payload)))
        elif kind == "ethfault":
            if len(words) != 4:
                raise LogError("line %d: ethfault <port> <t> <what>" % number)
            record.port = _integer(words[1], "port", number, 0, 1)
            record.time = _time(words[2], "time", number)
            if words[3] not in ("half", "er_idle", "txc"):
                raise LogError("line %d: ethfault must be half, er_idle or txc" % number)
            record.what = words[3]
        elif kind == "cftx":
            if len(words) != 7:
                raise LogError("line %d: cftx <output> <t> first|next <n> more|last|abort <bytes>" % number)
            record.link = _integer(words[1], "output", number, 0, 11)
            record.time = _time(words[2], "time", number)
            if words[3] not in ("first", "next"):
                raise LogError("line %d: cftx start must be first or next" % number)
            record.start_kind = words[3]
            record.count = _integer(words[4], "count", number, 0)
            if words[5] not in ("more", "last", "abort"):
                raise LogError("line %d: cftx end must be more, last or abort" % number)
            record.end_kind = words[5]
            record.payload = b"" if words[6] == "-" else _bytes(words[6:], number)
            if len(record.payload) != record.count:
                raise LogError("line %d: cftx count %d but %d bytes" % (number, record.count,
                                                                        len(record.payload)))
        elif kind == "rxcommit":
            if len(words) != 6:
                raise LogError("line %d: rxcommit <port> <t> <line> <stamp> <head>" % number)
            record.port = _integer(words[1], "port", number, 0, 1)
            record.time = _time(words[2], "time", number)
            record.stim_line = _integer(words[3], "line", number, 1)
            record.stamp = _hex(words[4], "stamp", number, 32)
            record.head = _hex(words[5], "head", number, 16)
        elif kind == "align":
            if len(words) != 3:
                raise LogError("line %d: align <link> <t_local_ns>" % number)
            record.link = _integer(words[1], "link", number, 0, 11)
            record.time = _time(words[2], "time", number)
        elif kind == "macreset":
            if len(words) != 3:
                raise LogError("line %d: macreset <t_local_ns> <t_local_ns>" % number)
            record.time = _time(words[1], "time", number)
            record.until = _time(words[2], "time", number)
            if record.until <= record.time:
                raise LogError("line %d: macreset ends before it starts" % number)
        elif kind in ("rxdown", "txdown", "txup"):
            if len(words) != 3:
                raise LogError("line %d: %s <link> <t_local_ns>" % (number, kind))
            record.link = _integer(words[1], "link", number, 0, 11)
            record.time = _time(words[2], "time", number)
        elif kind == "decode":
            if len(words) != 4 or words[3] not in ("on", "off"):
                raise LogError("line %d: decode <output> <t_local_ns> on|off" % number)
            record.link = _integer(words[1], "output", number, 0, 11)
            record.time = _time(words[2], "time", number)
            record.decoding = words[3] == "on"
        elif kind == "qadmit":
            if len(words) != 7:
                raise LogError("line %d: qadmit <output> <t> <port> <stamp> <free> <admit>" % number)
            record.link = _integer(words[1], "output", number, 0, 11)
            record.time = _time(words[2], "time", number)
            record.port = _integer(words[3], "port", number, 0, 1)
            record.stamp = _hex(words[4], "stamp", number, 32)
            record.free = _integer(words[5], "free", number, 0, 2047)
            record.admitted = _integer(words[6], "admit", number, 0, 1) == 1
        elif kind == "viol":
            if len(words) != 3:
                raise LogError("line %d: viol <output> <t_local_ns>" % number)
            record.link = _integer(words[1], "output", number, 0, 11)
            record.time = _time(words[2], "time", number)
        else:
            raise LogError("line %d: unknown record %r" % (number, kind))
        records.append(record)
    return Log(records)


def read_log(path):
    """Parse the log file at path."""
    with open(path) as handle:
        return parse_log(handle.read())
