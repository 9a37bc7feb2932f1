# ----------------------------------------------------------------------------
# paths.py  Path latency across relinks and resets
# ----------------------------------------------------------------------------
"""Latency of every IQ path through disturbances, and realignment times.

The latency of a frame is its logged departure less its T_rx.  Within one
segment a path (source link, output) must keep one latency to the
nanosecond: across a relink or side reset of its own link unless the stored
phase changed (link counter 7), and always across the disturbances of other
links.  Each alignment after a disturbance must come within the
specification's 10 ms.
"""

from fractions import Fraction

from . import constants as c

REALIGN_LIMIT_NS = 10000000


def _text(value):
    value = Fraction(value)
    return str(value.numerator) if value.denominator == 1 else "%.3f" % float(value)


def check_paths(stimulus, log, model, matched, result):
    """Add latency and realignment checks and records to an EthResult-like result.

    matched holds (predicted frame, tx record) pairs that compare accepted.
    """
    disturbances = model._disturbances()
    changed = {record.index for record in model._phases[4]} if hasattr(model, "_phases") else set()
    phase_records = log.of_kind("rxphase")
    groups = {}
    for predicted, record in matched:
        if predicted.end_kind != "good":
            continue
        key = (predicted.segment, predicted.source, predicted.output)
        segment = model.segments[predicted.segment]
        sim = segment.epoch_ns + predicted.t_rx
        epoch = sum(1 for start, _ in disturbances[predicted.source] if start < sim)
        groups.setdefault(key, []).append((epoch, record.time - predicted.t_rx, sim))
    for (segment_index, link, output), items in sorted(groups.items()):
        where = "path %d->%d" % (link, output)
        by_epoch = {}
        for epoch, latency, _ in items:
            by_epoch.setdefault(epoch, []).append(latency)
        values = []
        for epoch in sorted(by_epoch):
            low, high = min(by_epoch[epoch]), max(by_epoch[epoch])
            values.append((epoch, low, high))
            result.check(high - low <= c.DEPARTURE_TOLERANCE_NS, where, "segment %d" % segment_index,
                         "latency spread", "<= 1 ns", _text(high - low))
        if len(values) > 1:
            moved = [phase for phase in phase_records if phase.link == link and phase.index in changed
                     and phase.segment == segment_index]
            texts = ", ".join("%s" % _text(low) if low == high else "%s..%s" % (_text(low), _text(high))
                              for _, low, high in values)
            result.records.append("segment %d path %d->%d latency by alignment: %s ns%s"
                                  % (segment_index, link, output, texts,
                                     " (stored phase changed)" if moved else ""))
            if not moved:
                result.check(max(high for _, _, high in values) - min(low for _, low, _ in values)
                             <= c.DEPARTURE_TOLERANCE_NS, where, "segment %d" % segment_index,
                             "latency after realignment", _text(values[0][1]), texts)
        else:
            epoch, low, high = values[0]
            result.records.append("segment %d path %d->%d latency %s ns over %d frames"
                                  % (segment_index, link, output, _text(low), len(items)))

    # Realignment times
    aligns = {}
    for record in log.of_kind("align"):
        aligns.setdefault(record.link, []).append(model.segments[record.segment].epoch_ns + record.time)
    worst = {}
    relinks = {(event.link, event.time_ns) for event in stimulus.events if event.kind == "relink"}
    each = []
    for link, starts in disturbances.items():
        for start, duration in starts:
            # Timed from the stimulus time of a relink or side reset, not its landing
            start = model.requests.get((link, start), start)
            begin = start + duration
            later = [time for time in aligns.get(link, []) if time > begin]
            if not later:
                if start + REALIGN_LIMIT_NS < stimulus.end_ns:
                    result.fail("link %d" % link, "event at %s" % _text(start), "realignment", "align record",
                                "missing")
                continue
            took = later[0] - begin
            result.check(took <= REALIGN_LIMIT_NS, "link %d" % link, "event at %s" % _text(start),
                         "realignment", "<= 10 ms", _text(took))
            worst[link] = max(worst.get(link, 0), took)
            each.append((start, link, took, (link, start) in relinks))
    if each:
        relink_times = [(start, link, took) for start, link, took, relink in sorted(each) if relink]
        side_times = [took for _, _, took, relink in each if not relink]
        if relink_times:
            result.records.append("realignment after each relink: "
                                  + ", ".join("link %d at %.1f us %.1f us" % (link, float(start) / 1000,
                                                                             float(took) / 1000)
                                              for start, link, took in relink_times))
        if side_times:
            result.records.append("realignment after side resets and other losses: %d links, %.1f to %.1f us"
                                  % (len(side_times), float(min(side_times)) / 1000,
                                     float(max(side_times)) / 1000))
    if worst:
        result.records.append("realignment after relinks and side resets, worst per link: "
                              + ", ".join("link %d %.1f us" % (link, float(took) / 1000)
                                          for link, took in sorted(worst.items())))
