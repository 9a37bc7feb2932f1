#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback.py  Register readback in place of testbench probes
# ----------------------------------------------------------------------------
"""Replace the testbench probes by host register reads.

    readback.py stim CASE.stim OUT.stim
    readback.py log  CASE.stim RAW.log OUT.log

A netlist run has no probes, so its log lacks the epoch, the TX slot origin,
the link phases and the time-base offset.  'stim' adds host reads of
LOCAL_COUNT, TB_OFFSET, STATUS and every LINK_STATUS to a case, in gaps of its
own host traffic.  'log' turns the answers into the missing records and moves
every rx, tx and viol time onto the local count.  The output log is checked
against the original case, which never sees the added reads.

Exit status is 0 on success and 2 when the readback cannot be trusted.
"""

import sys
from fractions import Fraction

from fhs_model.stim import StimulusError, read_stimulus

# ============================================================================
# Registers and timing
# ============================================================================

CTRL          = 0x0002
STATUS        = 0x0003
TB_OFFSET_LO  = 0x000A
TB_OFFSET_HI  = 0x000B
LOCAL_COUNT   = 0x000F
LINK_STATUS   = 0x0101
LINK_STRIDE   = 16
LINKS         = 12

# SPI host: bits of 200 ns, then 100 ns to CS_N high and a 200 ns gap
BIT_NS        = 200
WRITE_NS      = 56 * BIT_NS + 300
READ_NS       = 64 * BIT_NS + 300
SLOT_NS       = 13200
EARLIEST_NS   = 10000

# Clock grids of the PLL model, whose outputs start together on the fourth
# reference rising edge
CLOCK_START_NS = 140
REG_PERIOD_NS  = 20
CORE_PERIOD_NS = 16
GRID_NS        = 80

# A read is issued at 20 ns + 100 ps grid points. Reads of LOCAL_COUNT start
# 20 ns into the 80 ns pattern, so the bridge request never rises on an edge
# shared by reg_clk and core_clk, where the sampling order is a race.
COUNT_PHASE_NS = 20

# Slot 0 is decided where the local count reads 0 and leaves the pin 60 ns later
TX_ORIGIN_NS   = 60


class ReadbackError(Exception):
    """The readback cannot give a record the model can trust."""


# ============================================================================
# Added reads
# ============================================================================

def busy_intervals(stimulus):
    """Host transfer intervals of the case, in ns."""
    spans = []
    for op in stimulus.host:
        length = WRITE_NS if op.kind == "write" else READ_NS
        spans.append((op.time_ns, op.time_ns + length + REG_PERIOD_NS))
    return sorted(spans)


def place(spans, earliest, count, phase=None):
    """First start at or after earliest with count free slots in a row."""
    start = earliest
    while True:
        if phase is not None:
            start += (phase - start) % GRID_NS
        else:
            start += (-start) % REG_PERIOD_NS
        stop = start + count * SLOT_NS
        clash = [span for span in spans if span[0] < stop and start < span[1]]
        if not clash:
            return start
        start = max(span[1] for span in clash)


def plan(stimulus):
    """Added reads as (time_ns, address, name), in host order."""
    if any(event.kind in ("reset_core", "reset_side", "relink", "link_down")
           for event in stimulus.events):
        raise ReadbackError("cases with resets, relinks or link outages need one readback per "
                            "segment and alignment, which is not built")
    if not stimulus.frames:
        raise ReadbackError("case has no frames")
    if stimulus.sync is None:
        raise ReadbackError("case has no SYNC")

    spans = busy_intervals(stimulus)
    reads = []

    def add(earliest, items, phase=None):
        start = place(spans, earliest, len(items), phase)
        for index, (address, name) in enumerate(items):
            time = start + index * SLOT_NS
            reads.append((time, address, name))
            spans.append((time, time + SLOT_NS))
        spans.sort()

    add(EARLIEST_NS, [(LOCAL_COUNT, "count")], COUNT_PHASE_NS)

    # The offset is read after the SYNC edge that follows the last arm, and
    # its two halves back to back because the high half is a snapshot
    arms = [op.time_ns for op in stimulus.host
            if op.kind == "write" and op.address == CTRL and op.data & 1]
    if not arms:
        raise ReadbackError("case never arms the time base")
    loaded = arms[-1] + WRITE_NS + 2 * stimulus.sync.period_ns
    add(loaded, [(TB_OFFSET_LO, "offset_lo"), (TB_OFFSET_HI, "offset_hi")])

    # Generated traffic starts once every link is aligned
    first_frame = min(frame.time_ns for frame in stimulus.frames)
    add(first_frame, [(STATUS, "status")])
    for link in range(LINKS):
        add(first_frame, [(LINK_STATUS + LINK_STRIDE * link, "link %d" % link)])

    reads.sort()
    return reads


def write_stim(case_path, out_path):
    stimulus = read_stimulus(case_path)
    reads = plan(stimulus)
    end = max(stimulus.end_ns, reads[-1][0] + SLOT_NS)
    with open(case_path) as handle:
        lines = handle.read().splitlines()
    out = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words[:1] == ["end"]:
            out.append("end %d" % end)
        else:
            out.append(line)
    out.append("# register readback in place of probes")
    for time, address, name in reads:
        out.append("host %d read 0x%04x" % (time, address))
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    added = end - stimulus.end_ns
    print("readback: %d reads added, run extended by %d ns" % (len(reads), added))


# ============================================================================
# Log completion
# ============================================================================

def first_edge_after(time, period):
    """First clock rising edge strictly after time; an edge on time is a race."""
    steps = Fraction(time - CLOCK_START_NS) / period
    if steps.denominator == 1:
        raise ReadbackError("SPI sampling edge coincides with a clock edge at %s ns" % time)
    return CLOCK_START_NS + (int(steps) + 1) * period


def epoch_from_count(end_ns, value):
    """Epoch in ps from a LOCAL_COUNT read that ended at end_ns.

    SCK rise 24 is sampled by three reg_clk flops (R0..R2), the port raises
    host_req at R2 and the bridge its request at R3. Two core_clk flops
    follow (C1, C2) and bus_req rises at C3. The register file registers the
    address decode at C4 and takes the count into its global word at C5,
    which is the value the count took at C4.
    """
    if value % CORE_PERIOD_NS:
        raise ReadbackError("LOCAL_COUNT 0x%08x is not a multiple of 16" % value)
    start = end_ns - READ_NS
    rise_24 = start + 23 * BIT_NS + BIT_NS // 2
    r0 = first_edge_after(rise_24, REG_PERIOD_NS)
    r3 = r0 + 3 * REG_PERIOD_NS
    c1 = first_edge_after(r3, CORE_PERIOD_NS)
    c4 = c1 + 3 * CORE_PERIOD_NS
    epoch_ns = c4 - value
    if epoch_ns <= 0 or epoch_ns.denominator != 1:
        raise ReadbackError("epoch %s ns from LOCAL_COUNT is not a core_clk edge" % epoch_ns)
    return int(epoch_ns) * 1000


def local_text(text, epoch_ns):
    """A logged sim time in ns, moved onto the local count."""
    value = Fraction(text) - epoch_ns
    ps = value * 1000
    if ps.denominator != 1:
        raise ReadbackError("time %s is finer than 1 ps" % text)
    ps = int(ps)
    sign = "-" if ps < 0 else ""
    return "%s%d.%03d" % (sign, abs(ps) // 1000, abs(ps) % 1000)


def fill_log(case_path, raw_path, out_path):
    stimulus = read_stimulus(case_path)
    added = plan(stimulus)
    expected = sorted([(op.time_ns, op.address, None) for op in stimulus.host if op.kind == "read"]
                      + added)

    with open(raw_path) as handle:
        lines = handle.read().splitlines()

    # Pair every read record with the host read that made it
    answers = {}
    read_number = 0
    probe = {}
    for line in lines:
        body, _, comment = line.partition("#")
        words = body.split()
        if not words:
            continue
        if words[0] in ("epoch", "txslot", "offset", "rxphase"):
            probe.setdefault(words[0], []).append(words[1:])
        if words[0] != "read":
            continue
        if read_number >= len(expected):
            raise ReadbackError("log has more reads than the host issued")
        _, address, name = expected[read_number]
        read_number += 1
        if int(words[1], 16) != address:
            raise ReadbackError("read %d is of %s, expected 0x%04x" % (read_number, words[1], address))
        if name is not None:
            at = comment.split()
            if len(at) != 2 or at[0] != "at":
                raise ReadbackError("read of 0x%04x has no time" % address)
            answers[name] = (int(words[2], 16), Fraction(at[1]))
    if read_number != len(expected):
        raise ReadbackError("log has %d reads, host issued %d" % (read_number, len(expected)))

    # Status first, so a slice that never came up is named as such
    status = answers["status"][0]
    if status & 0x7 != 0x7:
        raise ReadbackError("STATUS 0x%08x: PLL or a side not up" % status)
    if (status >> 16) & 0xFFF != 0xFFF:
        raise ReadbackError("STATUS 0x%08x: not every link aligned" % status)

    # Reads are logged on the probe epoch when there is one
    count, count_end = answers["count"]
    if probe:
        count_end += Fraction(int(probe["epoch"][0][0]), 1000)
    epoch_ps = epoch_from_count(count_end, count)
    epoch_ns = epoch_ps // 1000

    records = ["epoch %d  # LOCAL_COUNT 0x%08x read by %.3f" % (epoch_ps, count, count_end),
               "txslot %d" % TX_ORIGIN_NS]
    offset = None
    if status >> 3 & 1:
        offset = answers["offset_hi"][0] << 32 | answers["offset_lo"][0]
        records.append("offset %016x" % offset)
    phases = []
    for link in range(LINKS):
        value = answers["link %d" % link][0]
        if not value & 1:
            raise ReadbackError("LINK_STATUS %d 0x%08x: not aligned" % (link, value))
        phases.append(value >> 16 & 0x1F)
        records.append("rxphase %d %d" % (link, phases[-1]))

    # A log that also has probes checks the readback itself
    if probe:
        mismatch = []
        if probe.get("epoch", [[None]])[0][0] != str(epoch_ps):
            mismatch.append("epoch probe %s readback %d" % (probe.get("epoch"), epoch_ps))
        slots = probe.get("txslot", [["none"]])
        if not slots[0][0].isdigit() or (int(slots[0][0]) - TX_ORIGIN_NS) % 20:
            mismatch.append("txslot probe %s readback %d" % (slots, TX_ORIGIN_NS))
        if offset is not None and int(probe.get("offset", [["0"]])[0][0], 16) != offset:
            mismatch.append("offset probe %s readback %016x" % (probe.get("offset"), offset))
        seen = {}
        for words in probe.get("rxphase", []):
            seen.setdefault(int(words[0]), int(words[1]))
        for link in range(LINKS):
            if seen.get(link) != phases[link]:
                mismatch.append("rxphase %d probe %s readback %d" % (link, seen.get(link), phases[link]))
        for text in mismatch:
            print("readback: %s" % text)
        if mismatch:
            raise ReadbackError("readback differs from the probes")
        print("readback: epoch, offset and rxphase agree with the probes")

    # Own records first, then the log on local time
    out = records[:]
    read_number = 0
    for line in lines:
        body = line.split("#", 1)[0]
        words = body.split()
        if not words:
            out.append(line)
            continue
        kind = words[0]
        if kind in ("epoch", "txslot", "offset", "rxphase"):
            out.append("# probe " + line)
        elif kind == "read":
            name = expected[read_number][2]
            read_number += 1
            out.append(line if name is None else "# readback " + line)
        elif kind in ("rx", "viol"):
            words[2] = local_text(words[2], 0 if probe else epoch_ns)
            out.append(" ".join(words))
        elif kind == "tx":
            words[2] = local_text(words[2], 0 if probe else epoch_ns)
            out.append(" ".join(words))
        else:
            out.append(line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("readback: epoch %d ps, offset %s, rxphase %s"
          % (epoch_ps, "none" if offset is None else "%016x" % offset,
             " ".join(str(phase) for phase in phases)))


def main(argv):
    try:
        if len(argv) == 3 and argv[0] == "stim":
            write_stim(argv[1], argv[2])
        elif len(argv) == 4 and argv[0] == "log":
            fill_log(argv[1], argv[2], argv[3])
        else:
            sys.stderr.write(__doc__)
            return 2
    except (OSError, StimulusError, ReadbackError, KeyError, ValueError) as error:
        print("readback: %s" % error)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
