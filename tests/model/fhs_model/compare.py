# ----------------------------------------------------------------------------
# compare.py  Check a testbench log against the model
# ----------------------------------------------------------------------------
"""Compare a testbench log with the model's prediction.

    python3 -m fhs_model.compare STIM LOG

Prints one line per mismatch, then the record lines of an Ethernet case
(rates, drops, path latencies, realignment times), and, alone on the last
line, "N passed, M failed".  Every predicted frame, every read with an
expectation, every issue and every Ethernet check is one check.  Exit status: 0 when M is 0,
1 on any failed check, 2 when the stimulus or log cannot be parsed or lacks
a record that the prediction needs (a check that cannot run fails).
"""

import argparse
import sys
from dataclasses import replace
from fractions import Fraction

from . import constants as c
from .log import LogError, read_log
from .eth import check as check_ethernet
from .model import Model, ModelInputError
from .paths import check_paths
from .stim import CORE_RESETS, StimulusError, read_stimulus


def _time_text(value):
    value = Fraction(value)
    return str(value.numerator) if value.denominator == 1 else "%.3f" % float(value)


def _field_of(index, length):
    if index < 2:
        return "path"
    if index < 6:
        return "stamp"
    if index < 8:
        return "length"
    if index < 8 + length:
        return "payload"
    return "crc"


class Report:
    """Collects mismatch lines and check counts."""

    def __init__(self, stream):
        self.stream = stream
        self.passed = 0
        self.failed = 0

    def line(self, where, frame, field, expected, got):
        self.stream.write("%s frame %s %s expected %s got %s\n" % (where, frame, field, expected, got))


def compare_frame(report, predicted, record, length):
    """Compare one tx record with its prediction; True when they agree."""
    where = "out %d" % predicted.output
    label = predicted.label
    good = True
    error = abs(record.time - predicted.departure)
    if error > c.DEPARTURE_TOLERANCE_NS:
        report.line(where, label, "departure", _time_text(predicted.departure), _time_text(record.time))
        good = False
    if record.end_kind != predicted.end_kind:
        report.line(where, label, "end", predicted.end_kind, record.end_kind)
        good = False
    got = record.payload
    if predicted.exact_length and len(got) != len(predicted.data):
        report.line(where, label, "bytes", len(predicted.data), len(got))
        good = False
    wrong = {}
    for index in range(min(len(got), len(predicted.data))):
        if predicted.care[index] and got[index] != predicted.data[index]:
            wrong.setdefault(_field_of(index, length), index)
    for name, index in wrong.items():
        if name == "payload":
            offset = index - 8
            report.line(where, label, "payload[%d]" % offset,
                        "0x%02x" % predicted.data[index], "0x%02x" % got[index])
        else:
            start, stop = {"path": (0, 2), "stamp": (2, 6), "length": (6, 8)}.get(name, (8 + length, 12 + length))
            report.line(where, label, name, predicted.data[start:stop].hex(), got[start:stop].hex())
        good = False
    return good


def compare_alternatives(report, predicted, record, length):
    """Compare a tx record with a prediction that the swap window leaves open.

    The record must match one of the permitted departures and its bytes;
    mismatch lines are written only when none matches.
    """
    if not predicted.alternatives:
        return compare_frame(report, predicted, record, length)
    quiet = Report(_Sink())
    options = [predicted] + [replace(predicted, departure=moment, data=data, alternatives=[])
                             for moment, data in predicted.alternatives]
    for option in options:
        if compare_frame(quiet, option, record, length):
            return True
    return compare_frame(report, predicted, record, length)


class _Sink:
    def write(self, text):
        pass


def run(stimulus_path, log_path, stream=sys.stdout):
    """Run the comparison; returns the exit status."""
    def cannot_run(message):
        stream.write("error: %s\n" % message)
        stream.write("0 passed, 1 failed\n")
        return 2

    try:
        stimulus = read_stimulus(stimulus_path)
    except (OSError, StimulusError) as error:
        return cannot_run("stimulus %s: %s" % (stimulus_path, error))
    try:
        log = read_log(log_path)
    except (OSError, LogError) as error:
        return cannot_run("log %s: %s" % (log_path, error))
    if stimulus.frames and not log.of_kind("rx"):
        return cannot_run("log %s has no rx records" % log_path)
    if stimulus.frames and not log.of_kind("rxphase"):
        return cannot_run("log %s has no rxphase records" % log_path)
    if stimulus.eth and not log.of_kind("ethin"):
        return cannot_run("log %s has no ethin records" % log_path)
    if stimulus.eth and not log.of_kind("decode"):
        return cannot_run("log %s has no decode records" % log_path)
    if stimulus.fragments and not log.of_kind("cfrx"):
        return cannot_run("log %s has no cfrx records" % log_path)
    if any(frame.length >= c.ETH_MIN and not frame.fcs_err and frame.rx_er is None for frame in stimulus.eth) \
            and not log.of_kind("rxcommit"):
        return cannot_run("log %s has no rxcommit records" % log_path)
    try:
        engine = Model(stimulus, log)
        prediction = engine.run()
    except ModelInputError as error:
        return cannot_run("log %s: %s" % (log_path, error))
    report = Report(stream)
    lengths = {frame.line: frame.length for frame in stimulus.frames}

    # Model issues
    for issue in prediction.issues:
        report.line(issue.where, issue.frame, issue.field, issue.expected, issue.got)
        report.failed += 1

    # Frames per segment and output
    epochs = [record.time / 1000 for record in log.of_kind("epoch")]
    resets = [event.time_ns for event in stimulus.events if event.kind in CORE_RESETS]
    seen = {}
    for record in log.of_kind("tx"):
        sim = epochs[record.segment] + record.time
        end = resets[record.segment] if record.segment < len(resets) else stimulus.end_ns
        if sim >= end + c.P_OUT_NS:
            continue
        seen.setdefault((record.segment, record.link), []).append(record)
    expected = {}
    matched = []
    decided = 0
    for frame in prediction.frames:
        expected.setdefault((frame.segment, frame.output), []).append(frame)
    for key in sorted(set(seen) | set(expected)):
        wanted = expected.get(key, [])
        got = sorted(seen.get(key, []), key=lambda record: (record.time, record.index))
        index_wanted = index_got = 0
        while index_wanted < len(wanted) or index_got < len(got):
            predicted = wanted[index_wanted] if index_wanted < len(wanted) else None
            record = got[index_got] if index_got < len(got) else None
            times = [predicted.departure] + [moment for moment, _ in predicted.alternatives] \
                if predicted is not None else []
            if predicted is not None and record is not None \
                    and any(abs(record.time - moment) <= c.MATCH_WINDOW_NS for moment in times):
                index_wanted += 1
                index_got += 1
                if predicted.optional:
                    continue
                length = lengths[int(predicted.label.split(":")[1])]
                if predicted.alternatives or predicted.maybe_absent:
                    decided += 1
                if compare_alternatives(report, predicted, record, length):
                    report.passed += 1
                    matched.append((predicted, record))
                else:
                    report.failed += 1
            elif predicted is not None and predicted.maybe_absent and \
                    (record is None or record.time > max(times) + c.MATCH_WINDOW_NS):
                index_wanted += 1
                decided += 1
                report.passed += 1
            elif predicted is None or (record is not None and record.time < min(times)):
                index_got += 1
                report.line("out %d" % key[1], "log:%d" % record.line, "frame", "none",
                            "unexpected at %s" % _time_text(record.time))
                report.failed += 1
            else:
                index_wanted += 1
                if not predicted.optional:
                    report.line("out %d" % key[1], predicted.label, "frame",
                                "at %s" % _time_text(predicted.departure), "missing")
                    report.failed += 1

    # Reads in order
    reads = [op for op in stimulus.host if op.kind == "read"]
    logged = log.of_kind("read")
    for number, op in enumerate(reads):
        label = "stim:%d" % op.line
        if number >= len(logged):
            if op.expect is not None:
                report.line("host", label, "read 0x%04x" % op.address, "0x%08x" % op.expect, "missing")
                report.failed += 1
            continue
        record = logged[number]
        if record.value != op.address:
            report.line("host", label, "read address", "0x%04x" % op.address, "0x%04x" % record.value)
            report.failed += 1
        elif op.expect is not None:
            if (record.data ^ op.expect) & op.mask:
                report.line("host", label, "read 0x%04x" % op.address, "0x%08x" % op.expect,
                            "0x%08x" % record.data)
                report.failed += 1
            else:
                report.passed += 1
    for record in logged[len(reads):]:
        report.line("host", "log:%d" % record.line, "read", "none", "0x%04x" % record.value)
        report.failed += 1

    # Scheduler rule
    for record in log.of_kind("viol"):
        report.line("out %d" % record.link, "log:%d" % record.line, "rule", "none",
                    "violation at %s" % _time_text(record.time))
        report.failed += 1

    # Ethernet ports, control frames and path latencies
    if stimulus.has_ethernet():
        result = check_ethernet(stimulus, log, engine)
        check_paths(stimulus, log, engine, matched, result)
        for where, frame, field, wanted, got in result.failures:
            report.line(where, frame, field, wanted, got)
        report.passed += result.passed
        report.failed += len(result.failures)
        for text in result.records:
            stream.write("record: %s\n" % text)

    for index, swaps in enumerate(prediction.swaps):
        if swaps:
            lost = sum(1 for item in engine.lost_starts if item[0] == index)
            held = sum(1 for item in engine.held if item[0] == index)
            refused = prediction.counters[index].get(c.global_counter(c.C_REFUSED), 0)
            stream.write("record: segment %d, %d swaps (%d timed), %d lost starts, %d held frames, "
                         "%d refused writes and commands\n"
                         % (index, len(swaps), sum(1 for swap in swaps if swap.timed), lost, held, refused))
    if prediction.undecided:
        stream.write("record: %d frames with a first header byte in the swap's window of cycle s, "
                     "%d of them decided among the permitted outcomes\n" % (prediction.undecided, decided))
    if report.passed + report.failed == 0:
        return cannot_run("nothing to check")
    stream.write("%d passed, %d failed\n" % (report.passed, report.failed))
    return 0 if report.failed == 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fhs_model.compare",
                                     description="compare a testbench log with the model")
    parser.add_argument("stimulus")
    parser.add_argument("log")
    arguments = parser.parse_args(argv)
    return run(arguments.stimulus, arguments.log)


if __name__ == "__main__":
    sys.exit(main())
