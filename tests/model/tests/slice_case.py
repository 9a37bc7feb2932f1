# ----------------------------------------------------------------------------
# slice_case.py  Small stimulus and log builder for model tests
# ----------------------------------------------------------------------------

import zlib
from fractions import Fraction

from fhs_model.log import parse_log
from fhs_model.model import predict
from fhs_model.stim import parse_stimulus

# ----------------------------------------------------------------------------
# Hand-kept figures
# ----------------------------------------------------------------------------
EPOCH_NS     = 2000             # sim time of the local-count epoch
WRITE_STEP_NS = 12000           # one SPI write of 7 bytes at 5 MHz, and a gap
WRITE_LAND_NS = 13000           # a write has landed well before this
LAT_MIN      = 1680
SPAN         = 327680
MASK32       = 0xFFFFFFFF


def link_counter(link, k):
    return 16 * link + k


def out_counter(output, k):
    return 192 + 16 * output + k


def payload(seed, length):
    return bytes((seed * 131 + k * 7) % 256 for k in range(length))


def header(path, stamp, length):
    return path.to_bytes(2, "big") + (int(stamp) & MASK32).to_bytes(4, "big") + length.to_bytes(2, "big")


def egress(path, stamp, length, seed, crc_error=False):
    """Bytes of a frame as it must leave: header, payload and a full CRC."""
    body = header(path & 0xFF, stamp, length) + payload(seed, length)
    value = zlib.crc32(body)
    if crc_error:
        value ^= 0x00000001
    return body + value.to_bytes(4, "little")


def slot_at_or_after(time, origin):
    """First slot origin + 20 n at or after time, by integer steps."""
    slot = origin + ((time - origin) // 20) * 20
    return slot if slot >= time else slot + 20


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    """One stimulus and the log of a slice that measured the given records."""

    def __init__(self, end_ns=400000, txslot=0):
        self.stim = ["end %d" % end_ns]
        self.log = [(Fraction(EPOCH_NS), 0, "epoch %d" % (EPOCH_NS * 1000)),
                    (Fraction(EPOCH_NS), 1, "txslot %s" % txslot)]
        self.host_ns = 0
        self.offset = 0

    def line(self, text):
        self.stim.append(text)
        return len(self.stim)

    def record(self, sim_ns, order, text):
        self.log.append((Fraction(sim_ns), order, text))

    # ------------------------------------------------------------------------
    # Set-up
    # ------------------------------------------------------------------------
    def link(self, index, rxphase=0, phase_ps=0, delay_ns=0):
        self.line("link %d phase_ps %d delay_ns %d" % (index, phase_ps, delay_ns))
        self.record(EPOCH_NS, 2, "rxphase %d %d" % (index, rxphase))

    def write(self, address, data, at=None):
        """SPI write at the host cursor, or at a given sim time."""
        if at is None:
            at = self.host_ns
            self.host_ns += WRITE_STEP_NS
        return self.line("host %d write 0x%04x 0x%08x" % (at, address, data))

    def quiet(self):
        """Sim time by which every cursor write has landed."""
        return self.host_ns + WRITE_LAND_NS

    def path(self, link, path, mask, enable=True, bank=0):
        self.write(0x1000 + 0x200 * link + 0x100 * bank + path, mask | (0x1000 if enable else 0))

    def output(self, index, mode=0, source=0, latency=None, enable=True, bank=0):
        if latency is not None:
            self.write(0x0201 + 16 * index + 8 * bank, latency)
        self.write(0x0200 + 16 * index + 8 * bank, (1 if enable else 0) | (mode << 1) | (source << 8))

    def time_base(self, edge_ns, value):
        """SYNC at edge_ns, armed so that the time base reads value there."""
        self.line("sync first_ns %d period_ns 1000000 prog 0x%016x" % (edge_ns, value))
        self.write(0x0008, value & MASK32)
        self.write(0x0009, value >> 32)
        self.write(0x0002, 0x1)
        assert self.quiet() < edge_ns
        self.offset = (value - (edge_ns - EPOCH_NS)) % (1 << 64)
        self.record(edge_ns, 2, "offset 0x%016x" % self.offset)

    # ------------------------------------------------------------------------
    # Traffic and events
    # ------------------------------------------------------------------------
    def frame(self, link, local_ns, path, length, seed=1, stamp=None, flags="", arrival=None):
        """Frame whose start symbol reaches the RX pin at local arrival."""
        arrival = Fraction(local_ns if arrival is None else arrival)
        sim = EPOCH_NS + arrival
        words = "frame %d %d path %d len %d seed %d" % (link, int(sim) - 1, path, length, seed)
        if stamp is not None:
            words += " stamp 0x%08x" % (stamp & MASK32)
        if flags:
            words += " " + flags
        number = self.line(words)
        text = str(arrival.numerator) if arrival.denominator == 1 else "%.3f" % float(arrival)
        self.record(sim, 3, "rx %d %s %d" % (link, text, path))
        return number

    def relink(self, link, sim_ns, rxphase):
        self.line("event %d relink %d" % (sim_ns, link))
        self.record(sim_ns + 2000, 2, "rxphase %d %d" % (link, rxphase))

    # ------------------------------------------------------------------------
    # Text and prediction
    # ------------------------------------------------------------------------
    def stim_text(self):
        return "\n".join(self.stim) + "\n"

    def log_text(self, extra=()):
        records = self.log + list(extra)
        return "\n".join(text for _, _, text in sorted(records, key=lambda item: (item[0], item[1]))) + "\n"

    def predict(self):
        return predict(parse_stimulus(self.stim_text()), parse_log(self.log_text()))


def frames_of(prediction, output):
    return [frame for frame in prediction.frames if frame.output == output]


def by_line(prediction, line):
    found = [frame for frame in prediction.frames if frame.label == "stim:%d" % line]
    assert len(found) <= 1
    return found[0] if found else None


def counter(prediction, index):
    return prediction.counters[0].get(index, 0)


def no_issues(prediction):
    return ["%s %s %s %s %s" % (i.where, i.frame, i.field, i.expected, i.got) for i in prediction.issues]
