#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency.py  Pin-to-pin latency check from a testbench log
# ----------------------------------------------------------------------------
"""Pin-to-pin latency of every frame in a testbench log.

Each good tx record on an output in pin-to-pin mode is paired with the rx
record of the same frame, found by path, length and payload.  Its latency
must lie in [L - 2 ns, L + 20 ns), with mode and L from the bank that the
frame's router saw, and all frames of one input, output, path and L must
agree to within one bit (2 ns) across resets, relinks and swaps.  Every
frame and every such group is one check.  The banks, swaps and refused
writes come from the reference model.

Path, length and payload repeat every 256 frame seeds, and a frame lost in
a reset never leaves, so only an arrival of the same core reset segment and
at most HOLD_MAX_NS earlier can pair with a departure.
"""

import argparse
import sys
from fractions import Fraction

try:
    from fhs_model.log import LogError, read_log
    from fhs_model.model import Ambiguous, Model, ModelInputError, router_cycles
    from fhs_model.stim import StimulusError, read_stimulus
except ImportError as error:
    sys.stderr.write("latency: cannot import fhs_model (%s); "
                     "run with PYTHONPATH=tests/model\n" % error)
    sys.exit(2)

EARLY_NS = 2
LATE_NS = 20
BIT_NS = 2
SYMBOL_NS = 20
LAT_MIN_NS = 1680          # pin-to-pin floor, FHS_LAT_MIN_NS of the slice
SPAN_NS = 327680           # largest release time after arrival that the writer keeps
HOLD_MAX_NS = SPAN_NS + LAT_MIN_NS
LATENCY_RESET_NS = 2000
SPI_WRITE_NS = 56 * 200
RX_EARLY_NS = 2
RX_LATE_NS = 30

# Frames within this time after a setting is written are not judged, because
# the write lands somewhere inside its SPI transfer and handshake.
SETTLE_NS = SPI_WRITE_NS + 1000
HELD_NS = SYMBOL_NS


def payload_byte(seed, index):
    return (seed * 131 + index * 7) & 0xFF


class Settings:
    """Mode, latency and source of every output, from each frame's bank."""

    def __init__(self, stimulus, log):
        self.model = Model(stimulus, log)
        prediction = self.model.run()
        self.held = {(frame.segment, frame.output, frame.departure) for frame in prediction.frames
                     if frame.departure - frame.release > HELD_NS}

    def held_frame(self, output, segment, departure_ns):
        """True for a frame that the model has leave late behind the frame ahead, counted as held."""
        local = departure_ns - self.model.segments[segment].epoch_ns
        return any((segment, output, local + shift) in self.held for shift in (-1, 0, 1))

    def at(self, output, arrival_ns, departure_ns):
        """(mode, latency, source, settled) for a frame of an output arriving at a simulation time.

        The frame takes the bank its router saw, and it is judged only when
        that bank is certain or both banks agree, and no write to that
        bank's settings landed from SETTLE_NS before its arrival to its
        departure.
        """
        segment = self.model.segment_of(arrival_ns)
        if segment is None:
            return 0, LATENCY_RESET_NS, None, False
        local = segment.local(arrival_ns)
        banks = segment.banks_at(*router_cycles(local, 1))
        values = set()
        settled = True
        for bank in banks:
            control, latency = segment.out_ctrl[output][bank], segment.out_latency[output][bank]
            window = (local - SETTLE_NS, segment.local(departure_ns))
            if control.written_within(*window) or latency.written_within(*window):
                settled = False
            try:
                value = control.value(local, local)
                values.add(((value >> 1) & 1, latency.value(local, local), (value >> 8) & 0xF))
            except Ambiguous:
                settled = False
                values.add((0, LATENCY_RESET_NS, None))
        if len(values) > 1:
            settled = False
        mode, latency, source = sorted(values, key=str)[0]
        return mode, latency, source, settled


def arrivals(stimulus, log):
    """rx records with their simulation time and frame identity."""
    epochs = [record.time / 1000 for record in log.of_kind("epoch")]
    frames = {}
    for frame in stimulus.frames:
        frames.setdefault(frame.link, []).append(frame)
    used = set()
    result = []
    for record in log.of_kind("rx"):
        epoch = epochs[record.segment] if record.segment >= 0 else Fraction(0)
        sim = epoch + record.time
        match = None
        for frame in frames.get(record.link, []):
            if frame.line in used or frame.path != record.value:
                continue
            if frame.time_ns - RX_EARLY_NS <= sim <= frame.time_ns + RX_LATE_NS:
                match = frame
                break
        if match is None:
            continue
        used.add(match.line)
        identity = (match.path, match.length, payload_byte(match.seed, 0))
        result.append({"link": record.link, "sim": sim, "identity": identity,
                       "frame": match, "paired": set(), "segment": record.segment})
    return result


def departures(log):
    """Good tx records with simulation time and identity."""
    epochs = [record.time / 1000 for record in log.of_kind("epoch")]
    result = []
    for record in log.of_kind("tx"):
        if record.end_kind != "good" or len(record.payload) < 9 or record.segment < 0:
            continue
        data = record.payload
        identity = (int.from_bytes(data[0:2], "big"), int.from_bytes(data[6:8], "big"), data[8])
        result.append({"output": record.link, "sim": epochs[record.segment] + record.time,
                       "identity": identity, "line": record.line, "segment": record.segment})
    return result


def check(stimulus, log, stream):
    settings = Settings(stimulus, log)
    received = arrivals(stimulus, log)
    passed = failed = skipped = fixed = held = 0
    groups = {}

    # Frames, each against the settings of its own bank
    for sent in sorted(departures(log), key=lambda item: item["sim"]):
        candidates = [item for item in received
                      if sent["output"] not in item["paired"] and item["identity"] == sent["identity"]
                      and item["segment"] == sent["segment"]
                      and sent["sim"] - HOLD_MAX_NS <= item["sim"] < sent["sim"]]
        arrival = None
        for item in candidates:
            mode, latency, source, settled = settings.at(sent["output"], item["sim"], sent["sim"])
            if source is None or item["link"] == source:
                arrival = item
                break
        if arrival is None:
            if any(settings.at(sent["output"], item["sim"], sent["sim"])[0] == 0 for item in candidates) \
                    or not candidates:
                stream.write("out %d log:%d no rx record pairs with this frame\n"
                             % (sent["output"], sent["line"]))
                failed += 1
            continue
        if mode != 0:
            continue
        fixed += 1
        # One arrival can leave on several outputs, so pairing is per output
        arrival["paired"].add(sent["output"])
        if not settled:
            skipped += 1
            continue
        if settings.held_frame(sent["output"], sent["segment"], sent["sim"]):
            held += 1
            continue
        value = sent["sim"] - arrival["sim"]
        label = "out %d log:%d stim:%d" % (sent["output"], sent["line"], arrival["frame"].line)
        # A latency below the floor is raised to it, and the frame counts as late
        target = max(latency, LAT_MIN_NS)
        if target - EARLY_NS <= value < target + LATE_NS:
            passed += 1
        else:
            stream.write("%s latency %.3f ns outside [%d, %d)\n"
                         % (label, float(value), target - EARLY_NS, target + LATE_NS))
            failed += 1
        key = (arrival["link"], sent["output"], arrival["frame"].path, latency)
        groups.setdefault(key, []).append((value, label, arrival["segment"]))

    # Groups: the same to the bit between core resets (relinks included), and
    # within one symbol across core resets, which move the slot grid against
    # the link partners by a multiple of 4 ns
    for (link, output, path, latency), values in sorted(groups.items()):
        checks = [(sorted(item for item in values if item[2] == segment), BIT_NS, "segment %d" % segment)
                  for segment in sorted(set(item[2] for item in values))]
        checks.append((sorted(values), SYMBOL_NS, "all resets"))
        for members, limit, scope in checks:
            low, high = members[0], members[-1]
            if high[0] - low[0] < limit:
                passed += 1
            else:
                stream.write("link %d out %d path %d L %d latency spread %.3f ns in %s (%s, %s)\n"
                             % (link, output, path, latency, float(high[0] - low[0]), scope, low[1], high[1]))
                failed += 1

    if skipped:
        stream.write("note: %d frames next to a setting change not judged\n" % skipped)
    if held:
        stream.write("note: %d frames held behind the frame ahead, counted by the remap counter, "
                     "not judged\n" % held)
    stream.write("%d passed, %d failed\n" % (passed, failed))
    if failed:
        return 1
    if passed == 0 and stimulus.frames and not log.of_kind("tx"):
        stream.write("error: frames were offered but the slice sent none\n")
        return 2
    if passed == 0 and fixed:
        stream.write("error: %d frames left in fixed-latency mode and none was judged\n" % fixed)
        return 2
    if passed == 0:
        stream.write("not applicable: no frame left an output in fixed-latency mode, "
                     "so this case has no latency to check\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/latency.py",
                                     description="check pin-to-pin latencies in a testbench log")
    parser.add_argument("stimulus")
    parser.add_argument("log")
    arguments = parser.parse_args(argv)
    try:
        stimulus = read_stimulus(arguments.stimulus)
        log = read_log(arguments.log)
        return check(stimulus, log, sys.stdout)
    except (OSError, StimulusError, LogError, ModelInputError) as error:
        sys.stdout.write("error: %s\n" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
