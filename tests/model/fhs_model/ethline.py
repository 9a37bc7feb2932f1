# ----------------------------------------------------------------------------
# ethline.py  Output line occupancy and the fragment rule
# ----------------------------------------------------------------------------
"""Where control fragments may go on one output.

LineSchedule holds the IQ frames predicted for an output in one segment:
release time R, departure slot and the slot from which the line is free
again (end symbol and the forced idle behind it).  allowed() is the
scheduler's rule: in a free slot t the fragment is the largest n with
1 <= n <= min(36, remaining) and 20 (n + 3) <= R - t for the next IQ frame
not yet started.  Windows in which the IQ traffic is not known to the slot
(optional frames, frames of unknown length, transmitter outages) are kept
as uncertain, and any question that touches one is answered with None.
"""

from bisect import bisect_right
from fractions import Fraction
from math import floor

from . import constants as c


def snap(time, origin):
    """Nearest slot of the grid origin + 20 k."""
    steps = floor((Fraction(time) - origin) / c.SYMBOL_NS + Fraction(1, 2))
    return origin + steps * c.SYMBOL_NS


def slot_at_or_after(time, origin):
    steps = -floor(-(Fraction(time) - origin) / c.SYMBOL_NS)
    return origin + steps * c.SYMBOL_NS


def fragment_span(count):
    """Slots a fragment of count bytes takes, forced idle included."""
    return c.SYMBOL_NS * (count + 3)


class LineSchedule:
    """IQ frames of one output and the windows where they are not known."""

    def __init__(self, origin, frames, uncertain=()):
        self.origin = origin
        self.frames = sorted(frames, key=lambda item: item[1])     # (release, departure, free_at)
        self.departures = [item[1] for item in self.frames]
        self.uncertain = sorted(uncertain)

    @classmethod
    def from_prediction(cls, prediction, segment, output, outages=(), hidden_sent=False):
        """With hidden_sent, a frame that only a side reset can hide at the pin still holds the line.

        The scheduler runs on through a side reset, so where the outage is
        known from the log it is no window of its own.
        """
        frames = []
        uncertain = list(outages)
        for frame in prediction.frames:
            if frame.segment != segment.index or frame.output != output:
                continue
            free_at = frame.departure + c.SYMBOL_NS * (len(frame.data) + 3)
            if (frame.optional and not (hidden_sent and frame.hidden)) or not frame.exact_length:
                uncertain.append((frame.departure - c.SYMBOL_NS,
                                  free_at + c.ABORT_TAIL_NS + c.SYMBOL_NS * (c.RUNAWAY_BYTES - len(frame.data))))
            else:
                frames.append((frame.release, frame.departure, free_at))
        return cls(segment.tx_origin, frames, uncertain)

    def touches_uncertain(self, low, high):
        return any(start < high and stop > low for start, stop in self.uncertain)

    def busy_until(self, time):
        """End of the IQ occupancy that covers slot time, or None."""
        index = bisect_right(self.departures, time) - 1
        if index >= 0 and time < self.frames[index][2]:
            return self.frames[index][2]
        return None

    def next_frame(self, time):
        """First IQ frame whose departure is at or after time, or None."""
        index = bisect_right(self.departures, time - Fraction(1, 1000))
        return self.frames[index] if index < len(self.frames) else None

    def allowed(self, time, remaining):
        """Fragment length the rule gives in free slot time (0 when none fits)."""
        limit = min(c.FRAGMENT_MAX, remaining)
        following = self.next_frame(time)
        if following is not None:
            limit = min(limit, floor((following[0] - time) / c.SYMBOL_NS) - 3)
        return max(limit, 0)

    def first_eligible(self, earliest, remaining, give_up=None, strict=True):
        """(slot, n) of the first fragment start at or after earliest, or None if uncertain.

        Without strict the uncertain windows are taken as free of IQ frames.
        """
        time = slot_at_or_after(earliest, self.origin)
        while True:
            if give_up is not None and time > give_up:
                return None
            busy = self.busy_until(time)
            if busy is not None:
                time = slot_at_or_after(busy, self.origin)
                continue
            count = self.allowed(time, remaining)
            if count >= 1:
                if strict and self.touches_uncertain(time - c.SYMBOL_NS, time + fragment_span(count)):
                    return None
                return time, count
            following = self.next_frame(time)
            if strict and self.touches_uncertain(time - c.SYMBOL_NS,
                                                 following[1] if following else time + c.SYMBOL_NS):
                return None
            time = slot_at_or_after(following[1], self.origin)

    def place(self, earliest, remaining, give_up=None):
        """Fragments of a frame from earliest on: [(slot, n)], or None if uncertain."""
        placed = []
        time = earliest
        while remaining > 0:
            found = self.first_eligible(time, remaining, give_up)
            if found is None:
                return None
            slot, count = found
            placed.append((slot, count))
            remaining -= count
            time = slot + fragment_span(count)
        return placed
