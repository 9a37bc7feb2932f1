# ----------------------------------------------------------------------------
# ethsim.py  Ethernet records of a faultless slice, for ideal logs
# ----------------------------------------------------------------------------
"""Forward simulation of the Ethernet side with the nominal design figures.

ideal.py uses it to write the ethin, cfrx, rxcommit, cftx and ethtx records
that a faultless slice and testbench would give.  Frame classes, forwarding
masks, reassembly and RAM errors come from the checker itself (eth.py), so
an ideal log tests formats and the checks' consistency, never the model.
The timing is nominal: receive commit, forwarder, queue and transmit each
take their NOMINAL figure, the fragment rule is applied slot by slot, the
arbiter serves links in round-robin order and the PHY clocks drift as the
stimulus says.
"""

from fractions import Fraction
from math import ceil, floor

from . import constants as c
from .eth import EthChecker, words_of
from .ethframe import corrected, head_of, ptp_flags
from .ethline import fragment_span
from .log import parse_log
from .model import Ambiguous, Model

QUEUE_READY_NOMINAL_NS = 252
QUEUE_NEXT_NOMINAL_NS = 100
QUEUE_FREE_NOMINAL_NS = 32
FOLD_NS = 1000000
NO_DESTINATION_NS = 32


# ----------------------------------------------------------------------------
# PHY receive clock
# ----------------------------------------------------------------------------
class PhyClock:
    """RXC rising edges of one PHY in ps of simulation time."""

    def __init__(self, spec):
        self.changes = []               # (time_ps, kind, value)
        phase = Fraction(spec.phase_ps) if spec is not None else Fraction(0)
        ppm = Fraction(0)
        events = []
        if spec is not None:
            events += [(Fraction(time_ns * 1000), 0, Fraction(value).limit_denominator(1000))
                       for time_ns, value, _ in spec.ppm]
            events += [(Fraction(time_ns * 1000), 1, Fraction(duration * 1000)) for time_ns, duration, _ in spec.stops]
        events.sort()
        zero = [item for item in events if item[0] == 0 and item[1] == 0]
        if zero:
            ppm = zero[-1][2]
        self.anchors = [(phase, self.period(ppm), None)]           # (anchor edge, period, stop until)
        self.times = [Fraction(0)]
        for time, kind, value in events:
            anchor, period, _ = self.anchors[-1]
            edge = self._first_at(anchor, period, time)
            if kind == 0:
                self.anchors.append((edge, self.period(value), None))
            else:
                self.anchors.append((time + value, period, (time, time + value)))
            self.times.append(time)

    @staticmethod
    def period(ppm):
        return Fraction(8000) * 10 ** 6 / (10 ** 6 + ppm)

    @staticmethod
    def _first_at(anchor, period, time):
        if time <= anchor:
            return anchor
        return anchor + ceil((time - anchor) / period) * period

    def stops(self):
        return [anchor[2] for anchor in self.anchors if anchor[2] is not None]

    def next_edge(self, time):
        """First rising edge at or after time (ps) and the period there."""
        for index in range(len(self.anchors)):
            limit = self.times[index + 1] if index + 1 < len(self.anchors) else None
            anchor, period, _ = self.anchors[index]
            edge = self._first_at(anchor, period, max(time, anchor))
            if limit is None or edge < limit:
                return edge, period
        raise AssertionError("no edge")


# ----------------------------------------------------------------------------
# Output queue and fragment placement
# ----------------------------------------------------------------------------
class QueueSim:
    """One output's control-frame queue and the scheduler's fragments."""

    def __init__(self, schedule, output, emit, outages=()):
        self.schedule = schedule
        self.outages = list(outages)
        self.output = output
        self.emit = emit
        self.queue = []                 # [frame, avail, sent bytes, first slot]
        self.line_free = Fraction(-10 ** 12)
        self.previous_free = Fraction(-10 ** 12)
        self.held = 0
        self.freed = []                 # (time words are free, words)

    def fill(self, time):
        # Admissions come in nearly rising time, so words freed long before are folded in
        while self.freed and self.freed[0][0] <= time - FOLD_NS:
            self.held -= self.freed.pop(0)[1]
        return self.held - sum(words for free_at, words in self.freed if free_at <= time)

    def admit(self, frame, avail):
        self.queue.append([frame, avail, 0, None])
        self.held += words_of(len(frame.data))

    def advance(self, until):
        while self.queue:
            frame, avail, sent, first = self.queue[0]
            remaining = len(frame.data) - sent
            earliest = max(self.line_free, avail + QUEUE_READY_NOMINAL_NS)
            if sent == 0:
                earliest = max(earliest, self.previous_free + QUEUE_NEXT_NOMINAL_NS)
            slot, count = self.schedule.first_eligible(earliest, remaining, strict=False)
            if slot >= until:
                return
            if first is None:
                first = slot
                self.queue[0][3] = slot
            damaged = frame.damaged_queue.get(self.output)
            source = damaged[0] if damaged else frame.data
            residence = (int(first) - frame.stamp) & c.COUNT_MASK
            data = corrected(source, residence, ptp_flags(frame.data))
            last = sent + count == len(frame.data)
            end = ("abort" if damaged and damaged[1] else "last") if last else "more"
            if not any(slot + c.SYMBOL_NS * (count + 2) > start and slot < stop for start, stop in self.outages):
                    self.emit(slot, "cftx %d %s %s %d %s %s" % (self.output, "%s", "first" if sent == 0 else "next",
                                                              count, end, data[sent:sent + count].hex()))
            self.line_free = slot + fragment_span(count)
            self.queue[0][2] = sent + count

            # Words are read with the bytes of each fragment, the header with the first
            words = words_of(len(frame.data)) if last else \
                (sent + count) // 2 - sent // 2 + (c.FRAME_HEAD_WORDS if sent == 0 else 0)
            if last and sent:
                words -= c.FRAME_HEAD_WORDS + sent // 2
            self.freed.append((slot + c.SYMBOL_NS * (count + 1) + QUEUE_FREE_NOMINAL_NS, words))
            if last:
                self.queue.pop(0)
                self.previous_free = self.line_free


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def unread(item, time):
    """Words of a receive FIFO frame (segment, read start, read end, words) not yet read at time."""
    _, start, end, words = item
    if time <= start:
        return words
    return max(0, words - int((time - start) / c.FWD_WORD_NS))


class EthernetSim:
    """Adds the Ethernet records of a faultless slice to a rendered IQ log."""

    def __init__(self, stimulus, epochs, bounds, render, add):
        self.stimulus = stimulus
        self.epochs = epochs
        self.bounds = bounds
        self.render = render
        self.add = add                  # add(sim_ns, order, text)

    def segment_at(self, sim):
        for index, epoch in enumerate(self.epochs):
            if epoch <= sim and (self.bounds[index] is None or sim < self.bounds[index]):
                return index
        return None

    def local_text(self, sim):
        index = self.segment_at(sim)
        if index is None:
            index = max(i for i, epoch in enumerate(self.epochs) if epoch <= sim)
        value = Fraction(sim) - self.epochs[index]
        return "%.3f" % float(value)

    def checker(self):
        log = parse_log(self.render())
        model = Model(self.stimulus, log, nominal_offsets=True)
        model.run()
        return EthChecker(self.stimulus, log, model), model

    # ------------------------------------------------------------------------
    # PHY and link partner pins
    # ------------------------------------------------------------------------
    def pins(self):
        self.phy_frames = {}
        for port in range(c.PORTS):
            clock = PhyClock(self.stimulus.phys.get(port))
            stops = clock.stops()
            last_end = None
            for spec in [frame for frame in self.stimulus.eth if frame.port == port]:
                time = Fraction(spec.time_ns * 1000)
                if last_end is not None:
                    _, period = clock.next_edge(last_end)
                    time = max(time, last_end + spec.gap * period)
                start, period = clock.next_edge(time)
                sfd = start + spec.preamble * period
                end = sfd + (spec.length + 1) * period
                cut = [stop for stop in stops if start <= stop[0] < end]
                if cut and cut[0][0] <= sfd:
                    last_end = cut[0][1]
                    continue
                if cut:
                    end = cut[0][1]
                last_end = end
                if sfd / 1000 >= self.stimulus.end_ns:
                    continue
                self.add(sfd / 1000, 6, "ethin %d %s %d" % (port, self.local_text(sfd / 1000), spec.line))
        for link in self.stimulus.links:
            phase = self.stimulus.links[link].phase_ps
            step = c.SYMBOL_NS * 1000
            items = [(frame.time_ns, frame.line, "frame", frame) for frame in self.stimulus.frames
                     if frame.link == link]
            items += [(fragment.time_ns, fragment.line, "frag", fragment) for fragment in self.stimulus.fragments
                      if fragment.link == link]
            free = Fraction(0)
            for time_ns, _, kind, item in sorted(items, key=lambda entry: (entry[0], entry[1])):
                earliest = max(Fraction(time_ns * 1000), free)
                start = phase + step * ceil((earliest - phase) / step)
                if kind == "frame":
                    symbols = 1 + c.HEADER_BYTES + item.length + c.CRC_BYTES
                    free = start + step * (symbols + 2)
                    continue
                free = start + step * (item.count + 3)
                if start / 1000 < self.stimulus.end_ns:
                    self.add(start / 1000, 6, "cfrx %d %s %d" % (link, self.local_text(start / 1000), item.line))

    # ------------------------------------------------------------------------
    # Receive commits, forwarder and queues
    # ------------------------------------------------------------------------
    def commits(self):
        checker, model = self.checker()
        checker._receive()
        frames = [frame for frame in checker.rx_frames if frame.live and frame.classes == {"good"}]
        frames.sort(key=lambda frame: (frame.segment.index, frame.sfd))
        self.pending = []
        for frame in frames:
            segment = frame.segment
            commit = frame.end + c.RX_COMMIT_NOMINAL_NS
            commit = Fraction(ceil(commit / c.CORE_STEP_NS) * c.CORE_STEP_NS)
            stamp = int(frame.sfd // c.RX_STAMP_GRID_NS) * c.RX_STAMP_GRID_NS + c.RX_STAMP_PHASE_NS
            self.pending.append((segment, frame, commit, stamp & c.COUNT_MASK))

    def _forwarder(self, frames_of, settings, queue=None, emit_commit=None, emit_admit=None):
        """Receive FIFO and forwarder in time order; queue(segment, output) gives a QueueSim."""
        per_port = [[item for item in self.pending if item[1].spec.port == port] for port in range(c.PORTS)]
        fifo = [[] for _ in range(c.PORTS)]             # (read end, words) of committed frames
        free_at = [(None, Fraction(0))] * c.PORTS
        lock = [None, None]                             # (segment, start, end, mask) per port
        positions = [0, 0]
        while any(positions[port] < len(per_port[port]) for port in range(c.PORTS)):
            options = []
            for port in range(c.PORTS):
                if positions[port] < len(per_port[port]):
                    segment, frame, commit, stamp = per_port[port][positions[port]]
                    start = commit + c.FWD_START_NOMINAL_NS
                    if free_at[port][0] == segment.index:
                        start = max(start, free_at[port][1])
                    options.append((segment.index, start, port))
            _, start, port = min(options)
            segment, frame, commit, stamp = per_port[port][positions[port]]
            positions[port] += 1
            words = words_of(len(frame.data))
            fifo[port] = [item for item in fifo[port] if item[0] == segment.index and item[2] > frame.sfd]
            if sum(unread(item, frame.end) for item in fifo[port]) + words > c.RX_FIFO_WORDS:
                continue
            if emit_commit is not None:
                emit_commit(segment, frame, commit, stamp)
            source = frames_of(frame)
            if source is None:
                continue
            data = source.data
            try:
                mask = settings.destination(segment, port, data, commit, commit + c.FWD_DECIDE_NS)
            except Ambiguous:
                mask = 0
            if source.damaged == "fcs" and source.damaged_mask is not None:
                mask = source.damaged_mask
            other = lock[1 - port]
            if other is not None and other[0] == segment.index and other[1] <= start < other[2] \
                    and mask and other[3] & mask:
                start = other[2]
            if not mask or source.damaged == "lost":
                end = start + NO_DESTINATION_NS
            else:
                end = start + c.FWD_WORD_NS * words + c.FWD_COMMIT_NS
                for output in range(c.OUTPUTS):
                    if queue is None or not mask >> output & 1:
                        continue
                    target = queue(segment, output)
                    target.advance(start)
                    free = c.QUEUE_WORDS - target.fill(start)
                    if emit_admit is not None:
                        emit_admit(segment, output, start, port, source.stamp, free, free >= words)
                    if free >= words and source.damaged != "fcs" and output not in source.flushed_queue:
                        target.admit(source, end)
            free_at[port] = (segment.index, end)
            lock[port] = (segment.index, start, end, mask)
            fifo[port].append((segment.index, start, end, words))

    def forward(self):
        """Receive FIFO drops and rxcommit records, then the queues and their cftx records."""
        checker, model = self.checker()
        checker._receive()
        commits = []

        def emit_commit(segment, frame, commit, stamp):
            sim = segment.epoch_ns + commit
            commits.append((sim, "rxcommit %d %s %d %08x %04x" % (frame.spec.port, self.local_text(sim),
                                                                  frame.spec.line, stamp, head_of(frame.data))))

        self._forwarder(lambda frame: frame, checker.settings, emit_commit=emit_commit)
        for sim, text in commits:
            self.add(sim, 7, text)

        # Second pass with the checker's view of damage and masks
        checker, model = self.checker()
        checker._receive()
        checker._inject_receive()
        checker._forward()
        checker._inject_queues()
        by_line = {frame.spec.line: frame for frame in checker.rx_frames}
        queues = {}
        lines = []

        def emit_for(segment):
            def emit(slot, text):
                sim = segment.epoch_ns + slot
                lines.append((sim, text % self.local_text(sim)))
            return emit

        def queue(segment, output):
            key = (segment.index, output)
            if key not in queues:
                queues[key] = QueueSim(checker.schedule(segment, output), output, emit_for(segment),
                                       checker.line_outages(segment, output))
            return queues[key]

        def frames_of(frame):
            source = by_line[frame.spec.line]
            return source if source.stamp is not None else None

        def emit_admit(segment, output, start, port, stamp, free, taken):
            sim = segment.epoch_ns + start
            lines.append((sim, "qadmit %d %s %d %08x %d %d" % (output, self.local_text(sim), port, stamp, free,
                                                                 taken)))

        self._forwarder(frames_of, checker.settings, queue=queue, emit_admit=emit_admit)
        for key, target in queues.items():
            target.advance(checker.local_end(model.segments[key[0]]))
        for sim, text in lines:
            self.add(sim, 7, text)

    # ------------------------------------------------------------------------
    # Link partners' control frames to the RGMII transmitters
    # ------------------------------------------------------------------------
    def transmit(self):
        checker, model = self.checker()
        checker._receive()
        checker._reassemble()
        checker._inject_links()
        checker._check_mac_resets()
        frames = [frame for frame in checker.link_frames if frame.live and frame.port_certain and not frame.lost]
        for port in range(c.PORTS):
            mine = sorted([frame for frame in frames if frame.port == port], key=lambda frame: frame.end)
            for segment in model.segments:
                self._port(segment, port, [frame for frame in mine if frame.segment is segment],
                           checker.mac_resets.get(segment.index, []))

    def _port(self, segment, port, frames, resets=()):
        state = {"arbiter": Fraction(-10 ** 12), "mac": Fraction(-10 ** 12), "pointer": -1}
        copies = {}
        sent = []                                       # (transmit end, words)
        accepted = []

        def ready(frame):
            return frame.end + c.REASM_DONE_NOMINAL_NS

        def arbitrate(until):
            while True:
                waiting = [frame for frame in accepted if id(frame) not in copies]
                if not waiting:
                    return
                time = max(state["arbiter"], min(ready(frame) for frame in waiting))
                if time >= until:
                    return
                links = sorted({frame.link for frame in waiting if ready(frame) <= time})
                after = [link for link in links if link > state["pointer"]]
                link = after[0] if after else links[0]
                chosen = min((frame for frame in waiting if frame.link == link), key=lambda frame: frame.end)
                words = words_of(len(chosen.data))
                start = time + c.ARB_START_NS
                while sum(count for end, count in sent if end > start) + words > c.TX_FIFO_WORDS:
                    start = min(end for end, count in sent if end > start)
                copy_end = start + c.FWD_WORD_NS * words
                copies[id(chosen)] = copy_end
                state["arbiter"] = copy_end
                state["pointer"] = link
                begin = max(copy_end + c.TX_START_NOMINAL_NS, state["mac"])
                begin = Fraction(ceil(begin / c.MAC_GRID_NS) * c.MAC_GRID_NS)

                # A mac_tx_clk reset holds the start until its first cycle
                # after the release, and cuts a frame on the pins
                for on, release, _ in resets:
                    restart = release + c.MAC_RESTART_SFD_NS - c.RGMII_BYTE_NS * c.PREAMBLE_BYTES
                    if on <= begin < restart:
                        begin = restart
                sfd = begin + c.RGMII_BYTE_NS * c.PREAMBLE_BYTES
                finish = sfd + c.RGMII_BYTE_NS * (len(chosen.data) + 1)
                cut = next(((on, release) for on, release, _ in resets if begin < on < finish), None)
                if cut is not None:
                    finish = sfd + c.RGMII_BYTE_NS * floor((cut[0] - sfd) / c.RGMII_BYTE_NS)
                    state["mac"] = cut[1] + c.MAC_RESTART_SFD_NS - c.RGMII_BYTE_NS * c.PREAMBLE_BYTES
                else:
                    state["mac"] = finish + c.RGMII_BYTE_NS * c.IFG_BYTES

                # A reset inside the preamble leaves the preamble bytes begun by it
                if cut is not None and cut[0] < sfd:
                    count = min(c.PREAMBLE_BYTES, floor((cut[0] - begin) / c.RGMII_BYTE_NS) + 1)
                    sent.append((begin + c.RGMII_BYTE_NS * count, words))
                    if segment.epoch_ns + begin < self.stimulus.end_ns:
                        self.add(segment.epoch_ns + begin, 8, "ethtx %d %s %d 00 0 -1 -"
                                 % (port, self.local_text(segment.epoch_ns + begin), count))
                    continue
                sent.append((finish, words))
                if segment.epoch_ns + sfd >= self.stimulus.end_ns:
                    continue
                damaged = chosen.damaged_tx
                source = damaged[0] if damaged else chosen.data
                data = corrected(source, (int(sfd) - chosen.stamp) & c.COUNT_MASK, ptp_flags(chosen.data))
                error = c.PREAMBLE_BYTES + len(data) if damaged and damaged[1] else -1
                if cut is not None:
                    data = data[:floor((cut[0] - sfd) / c.RGMII_BYTE_NS)]
                    error = -1
                self.add(segment.epoch_ns + sfd, 8, "ethtx %d %s %d d5 %d %d %s"
                         % (port, self.local_text(segment.epoch_ns + sfd), c.PREAMBLE_BYTES, len(data), error,
                            data.hex() or "-"))

        # A frame finds no room when the earlier frames of its link are still in the buffer
        for frame in sorted(frames, key=lambda frame: frame.first):
            arbitrate(frame.first)
            held = sum(words_of(len(other.data)) for other in accepted
                       if other.link == frame.link and copies.get(id(other), Fraction(10 ** 15)) > frame.first)
            if held + words_of(len(frame.data)) <= c.REASM_WORDS:
                accepted.append(frame)
        arbitrate(Fraction(10 ** 15))


def add_ethernet(stimulus, epochs, bounds, render, add):
    """Add every Ethernet record of an ideal log through add(sim, order, text)."""
    sim = EthernetSim(stimulus, epochs, bounds, render, add)
    sim.pins()
    sim.commits()
    sim.forward()
    sim.transmit()
