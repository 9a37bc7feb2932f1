# ----------------------------------------------------------------------------
# ideal.py  Log of a faultless slice, for testing compare
# ----------------------------------------------------------------------------
"""Write the log that a faultless slice and testbench would produce.

    python3 -m fhs_model.ideal STIM LOG [--epoch-ns E] [--txslot T]

The measured records are nominal: the epoch lies EPOCH_NS after time 0 and
RESET_EPOCH_NS after each core reset, every link aligns ALIGN_NS after an
epoch, a link outage or the late end of a relink's or side reset's landing
window to the phase of its partner's bit grid, start symbols reach the pin
on the partner's symbol grid without wander, and each read returns its
expectation (0 when it has none).  The tx records are the
model's own prediction, so this log checks the formats and compare, never
the model.
"""

import argparse
import sys
from fractions import Fraction
from math import ceil

from . import constants as c
from .log import parse_log
from .eth import EthChecker
from .ethsim import add_ethernet
from .model import Model, event_landings, predict
from .stim import CORE_RESETS, read_stimulus

EPOCH_NS = 2000
RESET_EPOCH_NS = 3000
ALIGN_NS = 2000


def _time_text(value):
    value = Fraction(value)
    if value.denominator == 1:
        return str(value.numerator)
    return "%.3f" % float(value)


def pin_time_ps(stimulus, frame):
    """Nominal pin time (sim ps) of a frame's start symbol."""
    phase = stimulus.links[frame.link].phase_ps
    step = c.SYMBOL_NS * 1000
    return phase + step * ceil((frame.time_ns * 1000 - phase) / step)


def ideal_log(stimulus, epoch_ns=EPOCH_NS, tx_origin=0, reset_epoch_ns=RESET_EPOCH_NS):
    """Return the text of the ideal log for stimulus."""
    resets = [event.time_ns for event in stimulus.events if event.kind in CORE_RESETS]
    epochs = [epoch_ns] + [time + reset_epoch_ns for time in resets]
    bounds = resets + [None]
    timed = []                                  # (sim ns, order, text)
    landings = event_landings(stimulus)

    def segment_at(sim_ns):
        for index, epoch in enumerate(epochs):
            if epoch <= sim_ns and (bounds[index] is None or sim_ns < bounds[index]):
                return index
        return None

    for index, epoch in enumerate(epochs):
        timed.append((Fraction(epoch), 0, "epoch %d" % (epoch * 1000)))
        timed.append((Fraction(epoch), 1, "txslot %d" % tx_origin))
        starts = [(epoch, link) for link in stimulus.links]
        for event in stimulus.events:
            if event.kind == "link_down" and segment_at(event.time_ns) == index:
                starts.append((event.time_ns + event.duration_ns, event.link))
            elif event.kind == "relink" and segment_at(event.time_ns) == index:
                starts.append((landings[id(event)][1], event.link))
            elif event.kind == "reset_side" and segment_at(event.time_ns) == index:
                side = c.LEFT_LINKS if event.side == "left" else c.RIGHT_LINKS
                starts += [(landings[id(event)][1], link) for link in stimulus.links if link in side]
        for start, link in starts:
            phase_ps = stimulus.links[link].phase_ps
            local_ps = (phase_ps - epoch * 1000) % (c.SYMBOL_NS * 1000)
            phase = (2 * round(local_ps / c.BIT_PS)) % c.SYMBOL_NS
            timed.append((Fraction(start + ALIGN_NS), 2, "rxphase %d %d" % (link, phase)))
            if stimulus.has_ethernet():
                timed.append((Fraction(start + ALIGN_NS), 2,
                              "align %d %s" % (link, _time_text(start + ALIGN_NS - epoch))))

    for frame in stimulus.frames:
        sim = Fraction(pin_time_ps(stimulus, frame), 1000)
        index = segment_at(sim)
        if index is None:
            continue
        down = any(event.kind == "link_down" and event.link == frame.link
                   and event.time_ns <= frame.time_ns <= event.time_ns + event.duration_ns
                   for event in stimulus.events)
        if not down:
            timed.append((sim, 3, "rx %d %s %d" % (frame.link, _time_text(sim - epochs[index]), frame.path)))

    # Every sink decodes from its epoch on. A side reset holds its sinks from
    # 40 slots ahead of its landing window, the margin that the model's
    # outage window gives, to the end of that window.
    if stimulus.has_ethernet():
        for index, epoch in enumerate(epochs):
            for output in range(c.OUTPUTS):
                timed.append((Fraction(epoch), 2, "decode %d 0 on" % output))
        for event in stimulus.events:
            if event.kind != "reset_side":
                continue
            start = landings[id(event)][0]
            index = segment_at(start)
            if index is None:
                continue
            local = start - epochs[index]
            stop = local + c.SIDE_TX_DOWN_NS
            for output in (c.LEFT_LINKS if event.side == "left" else c.RIGHT_LINKS):
                timed.append((start - c.SYMBOL_NS * 40, 2, "decode %d %s off" % (output,
                                                                              _time_text(local - c.SYMBOL_NS * 40))))
                timed.append((start, 2, "txdown %d %s" % (output, _time_text(local))))
                timed.append((start + c.SIDE_TX_DOWN_NS - ALIGN_NS, 2,
                              "txup %d %s" % (output, _time_text(stop - ALIGN_NS))))
                timed.append((start + c.SIDE_TX_DOWN_NS, 2, "decode %d %s on" % (output, _time_text(stop))))

    # CTRL.mac_reset at the middle of its landing window, on the mac_tx_clk grid
    for op in stimulus.host:
        if op.kind == "write" and op.address == c.REG_CTRL and op.data & c.CTRL_MAC_RESET:
            landing = op.time_ns + (c.APPLY_EARLY_NS + c.APPLY_LATE_NS) // 2
            index = segment_at(landing)
            if index is None:
                continue
            on = ceil((landing - epochs[index]) / c.MAC_GRID_NS) * c.MAC_GRID_NS
            timed.append((Fraction(epochs[index] + on), 2, "macreset %d %d" % (on, on + c.MAC_RESET_NS)))

    reads = []
    for op in stimulus.host:
        if op.kind == "read":
            reads.append([Fraction(op.time_ns + c.SPI_READ_NS), 5,
                          "read 0x%04x 0x%08x" % (op.address, op.expect or 0), op])
            timed.append(reads[-1])

    def render():
        lines = []
        for item in sorted(timed, key=lambda item: (item[0], item[1])):
            lines.append(item[2])
        return "\n".join(lines) + "\n"

    prediction = predict(stimulus, parse_log(render()), nominal_offsets=True)
    for load in prediction.loads:
        sim = epochs[load.segment] + load.sync_local
        timed.append((Fraction(sim), 2, "offset 0x%016x" % load.expected_offset))
    for frame in prediction.frames:
        if frame.optional:
            continue
        data = bytes(byte if care else 0 for byte, care in zip(frame.data, frame.care))
        sim = epochs[frame.segment] + frame.departure
        timed.append((Fraction(sim), 4, "tx %d %s %s %s" % (frame.output, _time_text(frame.departure),
                                                          frame.end_kind, data.hex())))
    if stimulus.has_ethernet():
        add_ethernet(stimulus, epochs, bounds, render,
                     lambda sim, order, text: timed.append((Fraction(sim), order, text)))
        _counter_reads(stimulus, render(), reads)
    header = "# generated by python3 -m fhs_model.ideal, nominal measurements\n"
    return header + render()


def _counter_reads(stimulus, text, reads):
    """Give every Ethernet counter read the value the checks predict."""
    log = parse_log(text)
    model = Model(stimulus, log, nominal_offsets=True)
    model.run()
    result = EthChecker(stimulus, log, model).run()
    indices = set(c.eth_counter_indices())
    for entry in reads:
        op = entry[3]
        index = op.address - c.REG_COUNTER_BASE
        if op.expect is not None or index not in indices:
            continue
        segment = model.segment_of(op.time_ns)
        if segment is None:
            continue
        high = EthChecker._is_high_word(index)
        counter = result.counters[segment.index].get(index - 1 if high else index)
        value = 0 if counter is None else counter.low
        entry[2] = "read 0x%04x 0x%08x" % (op.address, (value >> 32 if high else value) & 0xFFFFFFFF)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fhs_model.ideal",
                                     description="log of a faultless slice for a stimulus")
    parser.add_argument("stimulus")
    parser.add_argument("log")
    parser.add_argument("--epoch-ns", type=int, default=EPOCH_NS)
    parser.add_argument("--txslot", type=int, default=0)
    arguments = parser.parse_args(argv)
    text = ideal_log(read_stimulus(arguments.stimulus), arguments.epoch_ns, arguments.txslot)
    with open(arguments.log, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
