# ----------------------------------------------------------------------------
# test_eth_frame.py  Ethernet frame builder, 1588 header and correction
# ----------------------------------------------------------------------------

import zlib

import pytest

from fhs_model import ethframe
from fhs_model.stim import parse_stimulus

MASK64 = (1 << 64) - 1


def g(seed, k):
    return (seed * 167 + k * 13 + (k >> 8) * 59) % 256


def fcs(body):
    return zlib.crc32(bytes(body)).to_bytes(4, "little")


def reference(length, seed, da=None, sa=None, tag=None, ethertype=None, ptp=None, corr=0, fcs_err=False):
    """Frame builder of the stimulus format, written out step by step."""
    body = [g(seed, k) for k in range(length - 4)]
    fields = {}
    if da is None:
        fields[0] = g(seed, 0) & 0xFE
    else:
        fields.update({k: b for k, b in enumerate(da.to_bytes(6, "big"))})
    if sa is None:
        fields[6] = g(seed, 6) & 0xFE
    else:
        fields.update({6 + k: b for k, b in enumerate(sa.to_bytes(6, "big"))})
    e = 12
    if tag is not None:
        fields.update({12: 0x81, 13: 0x00, 14: tag >> 8, 15: tag & 0xFF})
        e = 16
    kind = 0x88F7 if ptp is not None else 0x88B5 if ethertype is None else ethertype
    fields.update({e: kind >> 8, e + 1: kind & 0xFF})
    if ptp is not None:
        header = [ptp, 0x02, 0x00, 0x2C, 0, 0, 0, 0] + list(corr.to_bytes(8, "big"))
        fields.update({e + 2 + k: b for k, b in enumerate(header)})
    for k, value in fields.items():
        if k < len(body):
            body[k] = value
    frame = bytearray(body) + fcs(body)
    if fcs_err:
        frame[length - 4] ^= 0x01
    return bytes(frame)


def build(length, seed, **fields):
    return ethframe.build_frame(length, seed, **fields)


# ---- Generator bytes --------------------------------------------------------

def test_generator_values_by_hand():
    # 3 x 167 + 300 x 13 + 1 x 59 = 4460 = 17 x 256 + 108
    assert ethframe.generator_byte(3, 300) == 0x6C
    # 255 x 167 + 13 = 42598 = 166 x 256 + 102, seed taken modulo 2^32
    assert ethframe.generator_byte(0xFFFFFFFF, 1) == 0x66
    assert ethframe.generator_byte(0, 256) == (13 * 256 + 59) % 256


def test_plain_frame_layout():
    data = build(100, 7)
    assert len(data) == 100
    assert data[0] == g(7, 0) & 0xFE and data[6] == g(7, 6) & 0xFE
    assert data[12:14] == bytes([0x88, 0xB5])
    assert all(data[k] == g(7, k) for k in range(1, 96) if k not in (6, 12, 13))
    assert data[96:] == fcs(data[:96])


def test_generator_past_byte_255():
    data = build(600, 3)
    assert data[300] == 0x6C
    assert data[255] == g(3, 255) and data[256] == g(3, 256)


def test_addresses_most_significant_byte_first():
    data = build(64, 9, da=0x01005E000001, sa=0x0A0B0C0D0E0F)
    assert data[:6] == bytes([0x01, 0x00, 0x5E, 0x00, 0x00, 0x01])
    assert data[6:12] == bytes([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F])


def test_given_address_keeps_group_bit():
    data = build(64, 1, da=0xFFFFFFFFFFFF, sa=0x030000000001)
    assert data[0] == 0xFF and data[6] == 0x03


def test_tag_moves_ethertype():
    data = build(64, 2, tag=0x0123)
    assert data[12:18] == bytes([0x81, 0x00, 0x01, 0x23, 0x88, 0xB5])


@pytest.mark.parametrize("tag, at", [(None, 12), (0xE005, 16)])
def test_type_field(tag, at):
    data = build(64, 4, tag=tag, ethertype=0x0800)
    assert data[at:at + 2] == bytes([0x08, 0x00])


@pytest.mark.parametrize("tag, first", [(None, 22), (0x0064, 26)])
def test_ptp_header_positions(tag, first):
    corr = 0x0102030405060708
    data = build(200, 5, tag=tag, ptp=1, correction=corr)
    e = first - 10
    assert data[e:e + 2] == bytes([0x88, 0xF7])
    assert data[e + 2:e + 10] == bytes([0x01, 0x02, 0x00, 0x2C, 0, 0, 0, 0])
    assert data[first:first + 8] == bytes(range(1, 9))
    assert data[first + 8] == g(5, first + 8)
    assert data[-4:] == fcs(data[:-4])


def test_message_length_fixed():
    assert build(90, 1, ptp=0, correction=0)[16:18] == build(1500, 1, ptp=0, correction=0)[16:18] == b"\x00\x2c"


def test_fcs_error_inverts_bit_zero_of_first_fcs_byte():
    good = build(80, 11)
    bad = build(80, 11, fcs_err=True)
    assert bad[:76] == good[:76] and bad[77:] == good[77:]
    assert bad[76] == good[76] ^ 0x01


@pytest.mark.parametrize("length, fields", [
    (5, {}),
    (10, {"da": 0x112233445566}),
    (16, {"sa": 0x0000000000FF}),
    (20, {"tag": 0xABCD}),
    (18, {"ethertype": 0x0806}),
    (34, {"ptp": 2, "corr": 0x8000000000000001}),
    (38, {"tag": 0x0001, "ptp": 3, "corr": 0x0F0E0D0C0B0A0908}),
    (63, {"da": 0x01005E000001, "tag": 0x2000}),
    (1522, {"tag": 0x0FFF, "ptp": 9, "corr": 0x1234}),
    (2000, {"sa": 0x020000000042}),
])
def test_builder_matches_reference(length, fields):
    seed = 17 + length
    corr = fields.pop("corr", 0)
    expected = reference(length, seed, corr=corr, **fields)
    assert build(length, seed, correction=corr, **fields) == expected


def test_runt_keeps_what_fits():
    data = build(20, 6, tag=0x5555)
    assert len(data) == 20 and data[12:16] == bytes([0x81, 0x00, 0x55, 0x55])
    assert data[16:] == fcs(data[:16])


def test_stimulus_lines_use_builder():
    text = ("end 1000\nlink 0 phase_ps 0 delay_ns 0\n"
            "eth 1 100 len 90 seed 16 da 0x01005e000001 tag 0x0007 ptp 3 corr 0x00000000000a0000 fcs_err\n"
            "cfrm 4 len 70 seed 65 sa 020000000001 type 0806\n")
    stimulus = parse_stimulus(text)
    assert stimulus.eth[0].data() == reference(90, 16, da=0x01005E000001, tag=7, ptp=3, corr=0xA0000,
                                               fcs_err=True)
    assert stimulus.control[4].data() == reference(70, 65, sa=0x020000000001, ethertype=0x0806)


# ---- Header flags -----------------------------------------------------------

@pytest.mark.parametrize("fields, flags", [
    ({}, 0),
    ({"ptp": 0}, 0x800),
    ({"ptp": 3}, 0x800),
    ({"ptp": 2, "tag": 0x0010}, 0x1800),
    ({"ptp": 4}, 0),
    ({"ptp": 8}, 0),
    ({"ptp": 11}, 0),
    ({"ethertype": 0x88B5}, 0),
])
def test_head_word(fields, flags):
    data = build(120, 3, **fields)
    assert ethframe.head_of(data) == 120 | flags


def test_head_word_length_field_at_maximum():
    assert ethframe.head_of(build(1522, 3, tag=1, ptp=1)) == 1522 | 0x1800


def test_message_type_is_low_nibble():
    # transportSpecific 1 in the upper nibble, messageType 0 (Sync)
    body = bytearray(build(90, 2, ptp=0)[:-4])
    body[14] = 0x10
    assert ethframe.head_of(bytes(body) + fcs(body)) & 0x800


def test_event_type_needs_1588_ethertype():
    body = bytearray(build(90, 2, ethertype=0x0800)[:-4])
    body[14] = 0x00
    assert ethframe.head_of(bytes(body) + fcs(body)) == 90


# ---- Residence correction ---------------------------------------------------

def expected_after(data, residence, first):
    body = bytearray(data[:-4])
    value = (int.from_bytes(body[first:first + 8], "big") + (residence << 16)) & MASK64
    body[first:first + 8] = value.to_bytes(8, "big")
    return bytes(body) + fcs(body)


@pytest.mark.parametrize("ptp", [0, 1, 2, 3])
@pytest.mark.parametrize("tag, first", [(None, 22), (0x0123, 26)])
def test_event_message_corrected(ptp, tag, first):
    data = build(100, 21, tag=tag, ptp=ptp, correction=0x0000000012345678)
    out = ethframe.corrected(data, 1000)
    assert out[first:first + 8] == (0x12345678 + 1000 * 65536).to_bytes(8, "big")
    assert out == expected_after(data, 1000, first)
    assert ethframe.fcs_good(out)


@pytest.mark.parametrize("ptp", [4, 8, 9, 11, 12, 13, 15])
def test_general_message_unchanged(ptp):
    data = build(100, 21, ptp=ptp, correction=0x55)
    assert ethframe.corrected(data, 12345) == data


def test_other_ethertype_unchanged():
    data = build(100, 21, tag=0x0005, ethertype=0x0800)
    assert ethframe.corrected(data, 777) == data


@pytest.mark.parametrize("corr, residence, after", [
    (0x00FFFFFFFFFF0000, 1, 0x0100000000000000),
    (0x000000000000FFFF, 1, 0x000000000001FFFF),
    (0x0000FFFFFFFF0000, 0xFFFFFFFF, 0x0001FFFFFFFE0000),
    (0xFFFFFFFFFFFF0000, 1, 0x0000000000000000),
    (0x7FFFFFFFFFFFFFFF, 0x80000000, 0x80007FFFFFFFFFFF),
    (0x0000000000000000, 0, 0x0000000000000000),
])
def test_correction_carries_across_bytes(corr, residence, after):
    assert after == (corr + (residence << 16)) & MASK64
    data = build(90, 8, ptp=0, correction=corr)
    out = ethframe.corrected(data, residence)
    assert out[22:30] == after.to_bytes(8, "big")
    assert out[-4:] == fcs(out[:-4])


def test_residence_is_unsigned_32_bit():
    data = build(90, 8, ptp=1, correction=0)
    out = ethframe.corrected(data, 0xFFFFFFFF)
    assert out[22:30] == (0xFFFFFFFF << 16).to_bytes(8, "big")


def test_only_window_and_fcs_change():
    data = build(300, 12, tag=0x0FFF, ptp=2, correction=0x1122334455667788)
    out = ethframe.corrected(data, 0x00ABCDEF)
    assert out[:26] == data[:26] and out[34:-4] == data[34:-4]


def test_fcs_error_survives_correction():
    data = build(100, 13, ptp=0, correction=0x42, fcs_err=True)
    out = ethframe.corrected(data, 5000)
    assert not ethframe.fcs_good(out)
    clean = expected_after(build(100, 13, ptp=0, correction=0x42), 5000, 22)
    assert out[:-4] == clean[:-4]
    assert out[-4] == clean[-4] ^ 0x01 and out[-3:] == clean[-3:]


def test_line_error_survives_correction():
    data = bytearray(build(100, 14, ptp=3, correction=0))
    data[50] ^= 0x04
    out = ethframe.corrected(bytes(data), 640)
    body = bytearray(data[:-4])
    new = int.from_bytes(body[22:30], "big") + (640 << 16)
    body[22:30] = new.to_bytes(8, "big")
    term = zlib.crc32(bytes(body)) ^ zlib.crc32(bytes(data[:-4]))
    assert out[:-4] == bytes(body)
    assert out[-4:] == (int.from_bytes(data[-4:], "little") ^ term).to_bytes(4, "little")
    assert not ethframe.fcs_good(out)


def test_fcs_good():
    assert ethframe.fcs_good(build(64, 1))
    assert not ethframe.fcs_good(build(64, 1, fcs_err=True))
