# ----------------------------------------------------------------------------
# ethframe.py  Ethernet frame builder and 1588 correction
# ----------------------------------------------------------------------------
"""Bytes of the Ethernet frames that cases send, and what the slice does to them.

build_frame() follows the stimulus builder of the testbench byte for byte.
ptp_flags() is the parser rule of the control-frame header (ptp, tagged),
and corrected() applies a residence time the way ptp_fix does: the
correctionField grows by residence x 2^16 and the FCS bytes are XOR-ed with
the CRC of the change, so an error already in the frame is never masked.
"""

from . import constants as c
from . import crc


def generator_byte(seed, index):
    """g(S, k), the seeded byte both the model and the testbench make."""
    return (seed * 167 + index * 13 + (index >> 8) * 59) & 0xFF


def ethertype_position(tagged):
    return 16 if tagged else 12


def build_frame(length, seed, da=None, sa=None, tag=None, ethertype=None, ptp=None, correction=0,
                fcs_err=False):
    """Frame bytes DA through FCS; ptp is the messageType or None."""
    body = bytearray(generator_byte(seed, index) for index in range(length - c.FCS_BYTES))

    def place(at, values):
        for offset, value in enumerate(values):
            if at + offset < len(body):
                body[at + offset] = value

    if da is None:
        place(0, [body[0] & 0xFE] if body else [])
    else:
        place(0, da.to_bytes(6, "big"))
    if sa is None:
        if len(body) > 6:
            body[6] &= 0xFE
    else:
        place(6, sa.to_bytes(6, "big"))
    at = ethertype_position(tag is not None)
    if tag is not None:
        place(12, c.ETHERTYPE_VLAN.to_bytes(2, "big") + tag.to_bytes(2, "big"))
    if ptp is not None:
        place(at, c.ETHERTYPE_PTP.to_bytes(2, "big"))
        header = bytes([ptp & 0x0F, c.PTP_VERSION]) + c.PTP_LENGTH.to_bytes(2, "big") + bytes(4) \
            + (correction & (2 ** 64 - 1)).to_bytes(8, "big")
        place(at + 2, header)
    else:
        place(at, (c.ETHERTYPE_LOCAL if ethertype is None else ethertype).to_bytes(2, "big"))
    value = crc.crc32(body)
    if fcs_err:
        value ^= c.CRC_ERROR_XOR
    return bytes(body) + crc.crc_bytes(value)


def ptp_flags(data):
    """(ptp, tagged) by the rule of the control-frame header."""
    def nibble_event(at):
        return len(data) > at and (data[at] & 0x0F) in c.PTP_EVENT_TYPES

    if len(data) > 14 and data[12:14] == c.ETHERTYPE_PTP.to_bytes(2, "big") and nibble_event(14):
        return True, False
    if len(data) > 18 and data[12:14] == c.ETHERTYPE_VLAN.to_bytes(2, "big") \
            and data[16:18] == c.ETHERTYPE_PTP.to_bytes(2, "big") and nibble_event(18):
        return True, True
    return False, False


def correction_offset(tagged):
    """First byte of the correctionField."""
    return ethertype_position(tagged) + 2 + c.PTP_CORRECTION_OFFSET


def fcs_good(data):
    return len(data) >= c.FCS_BYTES and crc.check_residue(data)


def head_of(data):
    """head[15:0] of a frame in a receive FIFO or reassembly buffer."""
    ptp, tagged = ptp_flags(data)
    return (len(data) & 0x7FF) | (int(ptp) << 11) | (int(tagged) << 12)


def corrected(data, residence, flags=None):
    """Frame bytes after ptp_fix with a residence time in ns (32 bit).

    flags is the (ptp, tagged) pair of the frame's header when the bytes
    were damaged in a buffer after the header was formed.
    """
    ptp, tagged = ptp_flags(data) if flags is None else flags
    if not ptp:
        return bytes(data)
    at = correction_offset(tagged)
    if at + 8 > len(data) - c.FCS_BYTES:
        return bytes(data)
    old = int.from_bytes(data[at:at + 8], "big")
    new = (old + ((residence & c.COUNT_MASK) << 16)) & (2 ** 64 - 1)
    out = bytearray(data)
    out[at:at + 8] = new.to_bytes(8, "big")
    delta = bytes(a ^ b for a, b in zip(out[at:len(data) - c.FCS_BYTES], data[at:len(data) - c.FCS_BYTES]))
    mask = crc.crc_bytes(crc.crc_linear(delta))
    for index in range(c.FCS_BYTES):
        out[len(data) - c.FCS_BYTES + index] ^= mask[index]
    return bytes(out)


def identity(data):
    """Bytes outside the correctionField and FCS, which no slice stage changes."""
    ptp, tagged = ptp_flags(data)
    body = bytearray(data[:len(data) - c.FCS_BYTES])
    if ptp:
        at = correction_offset(tagged)
        body[at:at + 8] = bytes(len(body[at:at + 8]))
    return len(data), bytes(body)


def damage(data, word, bits):
    """Data after inverting buffer word bits (0..17) of data word word.

    Returns (bytes, parity_error, data_changed).  Bits 16 and 17 are the
    parity bits of the word's two bytes, so they change no data.
    """
    out = bytearray(data)
    flipped = [0, 0]
    for bit in bits:
        if bit < 16:
            index = 2 * word + bit // 8
            if index < len(out):
                out[index] ^= 1 << (bit % 8)
            flipped[bit // 8] += 1
        else:
            flipped[bit - 16] += 1
    parity_error = any(count % 2 for count in flipped)
    return bytes(out), parity_error, bytes(out) != bytes(data)


def inject_bits(value):
    """Buffer bits an INJECT value inverts in a control-frame buffer."""
    bit = value & 0x7F
    if bit > 17:
        return []
    return [bit, (bit + 1) % 18] if value >> 7 & 1 else [bit]
