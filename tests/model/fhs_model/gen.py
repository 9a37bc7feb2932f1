# ----------------------------------------------------------------------------
# gen.py  Stimulus generator for the named test cases
# ----------------------------------------------------------------------------
"""Write stimulus files for named scenarios.

    python3 -m fhs_model.gen [--out DIR] [SCENARIO ...]

Without names every scenario is written, each to DIR/<name>.stim (default
tests/cases).  The host configures the slice through SPI writes first, and
frames start once the last write has landed.  Every frame carries an
explicit stamp, the partner time base at its nominal pin time minus the
link's delay, so a case does not depend on how the testbench rounds pin
times.  Frame times are placed on the partner's symbol grid.
"""

import argparse
import copy
import os
import random
import sys
from math import ceil

from fractions import Fraction

from . import constants as c
from . import ethcases
from .ideal import ideal_log, pin_time_ps
from .log import parse_log
from .model import frame_writes, inject_start_ps, predict
from .stim import (FrameSpec, Event, HostOp, LinkSpec, Stimulus, SyncSpec, format_stimulus, parse_stimulus,
                   write_stimulus)

CONFIG_START_NS = 20000         # first host write after time 0 or a reset
HOST_GAP_NS     = 400           # CS_N high between transfers
TRAFFIC_MARGIN_NS = 2000        # last write landed to first frame
RELINK_GAP_NS   = 400000        # quiet time on a link after a relink, longer than realignment
RESET_SETTLE_NS = 15000         # core reset to first host write
ALIGN_NS        = 400000        # core reset to first frame, after link alignment
TAIL_NS         = 10000         # last departure to end of run
SYNC_FIRST_NS   = 10000
PROG_BASE       = 0x0000000012340000


def frame_symbols(length):
    """Symbols from start symbol to end symbol inclusive."""
    return 1 + c.HEADER_BYTES + length + c.CRC_BYTES + 1


class Builder:
    """Collects one stimulus with host, link and frame bookkeeping."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stimulus = Stimulus(seed=seed)
        self.host_time = CONFIG_START_NS
        self.link_free = {}
        self.blocked = []               # sim windows where no frame may start
        self.frame_seed = 1

    # ------------------------------------------------------------------------
    # Set-up
    # ------------------------------------------------------------------------
    def link(self, index, phase_ps=None, delay_ns=None, wander_ppm=0.0):
        phase_ps = self.random.randrange(2000) if phase_ps is None else phase_ps
        delay_ns = self.random.randrange(100, 400) if delay_ns is None else delay_ns
        self.stimulus.links[index] = LinkSpec(index, phase_ps, delay_ns, wander_ppm)
        self.link_free[index] = 0

    def sync(self, period_ns, first_ns=SYNC_FIRST_NS, prog=PROG_BASE):
        self.stimulus.sync = SyncSpec(first_ns, period_ns, prog)

    def partner_time(self, sim_ns):
        sync = self.stimulus.sync
        return sim_ns - sync.first_ns + sync.prog if sync else sim_ns

    # ------------------------------------------------------------------------
    # Host
    # ------------------------------------------------------------------------
    def write(self, address, data, block=True):
        """SPI write at the host cursor; returns its start time."""
        start = self.host_time
        self.stimulus.host.append(HostOp(start, "write", address, data=data))
        self.host_time = start + c.SPI_WRITE_NS + HOST_GAP_NS
        if block:
            self.blocked.append((start + c.APPLY_EARLY_NS - c.DECIDE_NS - 100,
                                 start + c.APPLY_LATE_NS + 100))
        return start

    def read(self, address, expect=None, mask=0xFFFFFFFF):
        start = self.host_time
        self.stimulus.host.append(HostOp(start, "read", address, expect=expect, mask=mask))
        self.host_time = start + c.SPI_READ_NS + HOST_GAP_NS
        return start

    def route(self, link, path, outputs, bank=0):
        mask = sum(1 << output for output in outputs)
        return self.write(c.path_register(link, bank, path), 0x1000 | mask)

    def output(self, output, source, mode=0, latency=None, bank=0, enable=True):
        if latency is not None:
            self.write(c.out_register(output, c.OUT_LATENCY, bank), latency)
        return self.write(c.out_register(output, c.OUT_CTRL, bank), (source << 8) | (mode << 1) | int(enable))

    def arm(self):
        """Program TB_PROG for the SYNC edge after the arm write and arm.

        Returns the sim time of the edge that loads the time base.
        """
        sync = self.stimulus.sync
        prog_write = self.host_time
        writes = 2 if sync.period_ns != c.SYNC_PERIOD_RESET else 1
        arm_start = prog_write + writes * (c.SPI_WRITE_NS + HOST_GAP_NS)
        edge = self.next_edge(arm_start + c.APPLY_LATE_NS + 1000)
        while edge - (arm_start + c.APPLY_EARLY_NS) < 0:
            edge += sync.period_ns
        value = self.partner_time(edge)
        self.write(c.REG_TB_PROG_LO, value & 0xFFFFFFFF, block=False)
        if value >> 32:
            self.write(c.REG_TB_PROG_HI, value >> 32, block=False)
        if sync.period_ns != c.SYNC_PERIOD_RESET:
            self.write(c.REG_SYNC_PERIOD, sync.period_ns, block=False)
        self.write(c.REG_CTRL, c.CTRL_TB_ARM, block=False)
        self.blocked.append((edge - c.DECIDE_NS - 100, edge + c.TB_LOAD_NS + 100))
        return edge

    def next_edge(self, time_ns):
        sync = self.stimulus.sync
        steps = max(0, ceil((time_ns - sync.first_ns) / sync.period_ns))
        return sync.first_ns + steps * sync.period_ns

    def configured(self):
        """Time after which every write so far has landed and every link has aligned."""
        landed = self.host_time - HOST_GAP_NS - c.SPI_WRITE_NS + c.APPLY_LATE_NS + TRAFFIC_MARGIN_NS
        return max(landed, ALIGN_NS)

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------
    def grid(self, link, time_ns):
        """Start of the partner's first symbol slot at or after time_ns (ns, floor)."""
        phase = self.stimulus.links[link].phase_ps
        step = c.SYMBOL_NS * 1000
        slot = phase + step * ceil((time_ns * 1000 - phase) / step)
        return slot // 1000

    def clear(self, time_ns):
        """First time >= time_ns whose frame start misses every blocked window."""
        moved = True
        while moved:
            moved = False
            for low, high in self.blocked:
                if low <= time_ns <= high:
                    time_ns = high + 1
                    moved = True
        return time_ns

    def frame(self, link, time_ns, path, length, stamp_step=0, avoid=True, **flags):
        """Add a frame at or after time_ns; returns the next free time on the link."""
        time_ns = max(time_ns, self.link_free[link])
        if avoid:
            time_ns = self.clear(time_ns)
        start = self.grid(link, time_ns)
        stamp = (self.partner_time(start) - self.stimulus.links[link].delay_ns + stamp_step) & c.COUNT_MASK
        self.stimulus.frames.append(FrameSpec(link, start, path, length, self.frame_seed, stamp=stamp,
                                              crc_err=flags.get("crc_err", False),
                                              code_err=flags.get("code_err"),
                                              trunc=flags.get("trunc"),
                                              abort=flags.get("abort", False)))
        self.frame_seed += 1
        self.link_free[link] = start + c.SYMBOL_NS * (frame_symbols(length) + 1)
        return self.link_free[link]

    def stream(self, link, start, stop, path, lengths, load=None, **flags):
        """Frames from start to stop; load is the payload share of the line rate."""
        time_ns = start
        while True:
            length = self.random.choice(lengths)
            symbols = frame_symbols(length) + 1
            if load is not None:
                symbols = max(symbols, ceil(length / load))
            if time_ns + symbols * c.SYMBOL_NS > stop:
                break
            self.frame(link, time_ns, path, length, **flags)
            time_ns = max(self.link_free[link], time_ns + symbols * c.SYMBOL_NS)
        return time_ns

    def event(self, time_ns, kind, link=None, side=None, duration_ns=0):
        self.stimulus.events.append(Event(time_ns, kind, link=link, side=side, duration_ns=duration_ns))

    def finish(self, latency_ns):
        last = max(self.link_free.values(), default=0)
        end = max(self.host_time, last + latency_ns + TAIL_NS)
        self.stimulus.end_ns = end
        return self.stimulus


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def crossing(output):
    """Source link of an output: each side feeds the other."""
    return (output + 6) % c.LINKS


def path_of(link):
    return 16 + link


def smoke(seed):
    build = Builder("smoke", seed)
    for link in range(c.LINKS):
        build.link(link)
    build.sync(20000)
    build.arm()
    for output in range(c.OUTPUTS):
        link = crossing(output)
        build.route(link, path_of(link), [output])
    for output in range(c.OUTPUTS):
        build.output(output, crossing(output), mode=output & 1)
    start = build.configured()
    stop = start + 60000
    faults = {1: {"crc_err": True}, 4: {"code_err": 8 + 20}, 7: {"trunc": 8 + 40},
              9: {"crc_err": True}, 10: {"abort": True}}
    for link in range(c.LINKS):
        time_ns = start + 37 * link
        index = 0
        while time_ns < stop:
            length = build.random.choice([64, 68, 96, 128, 252])
            flags = faults.get(link, {}) if index == 3 else {}
            path = 200 if (link == 2 and index in (2, 5)) else path_of(link)
            time_ns = build.frame(link, time_ns, path, length, **flags) + 20 * build.random.randrange(0, 30)
            index += 1
    build.host_time = max(build.host_time, stop + 5000)
    build.read(c.REG_ID, c.ID_VALUE)
    build.read(c.REG_COUNTER_BASE + c.link_counter(1, c.C_LINK_CRC), 1)
    build.read(c.REG_COUNTER_BASE + c.link_counter(2, c.C_LINK_DISCARD_PATH), 2)
    return build.finish(c.OUT_LATENCY_RESET)


def load90(seed, duration=120000, name="load90"):
    build = Builder(name, seed)
    for link in range(c.LINKS):
        build.link(link)
    for output in range(c.OUTPUTS):
        link = crossing(output)
        build.route(link, path_of(link), [output])
    for output in range(c.OUTPUTS):
        build.output(output, crossing(output))
    start = build.configured()
    for link in range(c.LINKS):
        build.stream(link, start + 53 * link, start + duration, path_of(link),
                     [256, 512, 1024, 1536, 2048], load=0.9)
    return build.finish(c.OUT_LATENCY_RESET)


def load90full(seed):
    return load90(seed, duration=2000000, name="load90full")


def late(seed):
    build = Builder("late", seed)
    for link in (0, 6):
        build.link(link, delay_ns=300)
    build.sync(20000)
    build.arm()
    build.route(0, path_of(0), [6])
    build.route(6, path_of(6), [0])
    build.output(6, 0, mode=0, latency=1000)
    build.output(0, 6, mode=1, latency=1700)
    start = build.configured()
    counts = {}
    for link in (0, 6):
        build.stream(link, start + 31 * link, start + 30000, path_of(link), [64, 128, 256])
        counts[link] = sum(1 for frame in build.stimulus.frames if frame.link == link)
    build.host_time = max(build.host_time, start + 40000)
    build.read(c.REG_COUNTER_BASE + c.out_counter(6, c.C_OUT_LATE), counts[0])
    build.read(c.REG_COUNTER_BASE + c.out_counter(0, c.C_OUT_LATE), counts[6])
    return build.finish(c.OUT_LATENCY_RESET)


def dr2(seed):
    build = Builder("dr2", seed)
    links = (0, 3, 6, 9)
    for link in links:
        build.link(link, delay_ns=150 + 60 * link)
    build.sync(20000)
    build.arm()
    for link in links:
        build.route(link, path_of(link), [link])
    for link in links:
        delay = build.stimulus.links[link].delay_ns
        build.output(link, link, mode=1, latency=c.LAT_MIN_NS + delay + 2)
    start = build.configured()
    for link in links:
        build.stream(link, start + 41 * link, start + 40000, path_of(link), [64, 68, 72, 128])
    return build.finish(c.LAT_MIN_NS + 800)


def dr5(seed):
    build = Builder("dr5", seed)
    build.link(0, phase_ps=1900, wander_ppm=15)
    build.link(7, phase_ps=1400, wander_ppm=15)
    build.link(3)
    for link in (0, 7, 3):
        build.route(link, path_of(link), [link])
        build.output(link, link)
    start = build.configured()
    middle = start + 60000
    for link in (0, 7, 3):
        build.stream(link, start + 29 * link, middle, path_of(link), [64, 256, 1024], load=0.8)
    build.event(middle + 500, "relink", link=0)
    build.event(middle + 500, "relink", link=7)
    resume = middle + 500 + RELINK_GAP_NS
    for link in (0, 7):
        build.link_free[link] = resume
        build.stream(link, resume, resume + 60000, path_of(link), [64, 256, 1024], load=0.8)
    build.stream(3, middle, resume + 60000, path_of(3), [64, 256, 1024], load=0.8)
    return build.finish(c.OUT_LATENCY_RESET)


def dr6(seed):
    build = Builder("dr6", seed)
    for link in range(c.LINKS):
        build.link(link)
    length = 2048
    interval = ceil(length / 0.9) * c.SYMBOL_NS
    for output in range(c.OUTPUTS):
        link = crossing(output)
        build.route(link, path_of(link), [output])
    for output in range(c.OUTPUTS):
        build.output(output, crossing(output), mode=output & 1, latency=4000 if output & 1 else None)
    start = build.configured()

    # SYNC edges sit midway through every link's frames
    build.sync(interval, first_ns=start + interval // 2)
    build.host_time = max(build.host_time, start + 1000)
    edge = build.arm()
    stop = edge + 6 * interval
    step_link = crossing(3)
    for link in range(c.LINKS):
        time_ns = start + 97 * link
        while time_ns + interval < stop:
            step = 1000000 if (link == step_link and time_ns > edge + 2 * interval) else 0
            build.frame(link, time_ns, path_of(link), length, stamp_step=step, avoid=False)
            time_ns += interval
    return build.finish(4000)


def dr10(seed):
    build = Builder("dr10", seed)
    for link in (1, 8):
        build.link(link)
    build.route(1, path_of(1), [4, 5])
    build.route(8, path_of(8), [4, 5])
    build.output(4, 1)
    build.output(5, 8)
    start = build.configured()
    long_frame = 2048

    # Lane 1 carries a long frame while the source of output 4 changes to 8
    build.stream(1, start, start + 20000, path_of(1), [64, 128])
    build.frame(1, build.link_free[1], path_of(1), long_frame, avoid=False)
    long_start = build.stimulus.frames[-1].time_ns
    build.host_time = max(build.host_time, long_start + 5000)
    build.write(c.out_register(4, c.OUT_CTRL), (8 << 8) | 1, block=False)
    build.stream(1, build.link_free[1], build.link_free[1] + 20000, path_of(1), [64, 128])

    # Lane 8 keeps clear of the switch point at the long frame's end
    switch = long_start + c.SYMBOL_NS * frame_symbols(long_frame)
    build.stream(8, start + 500, switch - 3000, path_of(8), [64, 256])
    build.link_free[8] = max(build.link_free[8], switch + 2000)
    build.stream(8, switch + 2000, switch + 40000, path_of(8), [64, 256])
    return build.finish(c.OUT_LATENCY_RESET)


def case2(seed):
    build = Builder("case2", seed)
    build.link(2, delay_ns=250)
    build.sync(20000)
    build.arm()
    build.route(2, path_of(2), [9])
    build.output(9, 2, mode=1)
    start = build.configured()
    time_ns = start
    for index in range(24):
        flags = {}
        step = 0
        if index == 12:
            flags = {"crc_err": True}
            step = 0x00100000
        time_ns = build.frame(2, time_ns, path_of(2), 128, stamp_step=step, **flags)
    build.host_time = max(build.host_time, time_ns + 5000)
    build.read(c.REG_COUNTER_BASE + c.link_counter(2, c.C_LINK_TIME_ERROR), 1)
    build.read(c.REG_COUNTER_BASE + c.link_counter(2, c.C_LINK_CRC), 1)
    build.read(c.REG_COUNTER_BASE + c.out_counter(9, c.C_OUT_ABORTED), 1)
    return build.finish(c.OUT_LATENCY_RESET)


def resets(seed, count=20):
    build = Builder("resets" if count == 20 else "resets%d" % count, seed)
    for link in (5, 11):
        build.link(link)
    # Links realign about 340 us after every core reset, so traffic starts after ALIGN_NS
    cycle = ALIGN_NS + 80000
    time_ns = 0
    for index in range(count + 1):
        build.host_time = time_ns + (CONFIG_START_NS if index == 0 else RESET_SETTLE_NS)
        build.route(5, path_of(5), [11])
        build.output(11, 5)
        start = time_ns + ALIGN_NS
        stop = time_ns + cycle - 4000
        for link in (5, 11):
            build.link_free[link] = max(build.link_free[link], start)
            build.stream(link, start + 13 * link, stop, path_of(link), [64, 128, 256], load=0.85)
        if index < count:
            build.event(time_ns + cycle, "reset_core")
        time_ns += cycle
    return build.finish(c.OUT_LATENCY_RESET)


def resets3(seed):
    return resets(seed, count=3)


def phases(seed, count=43, spacing=30000):
    """Core resets in quick succession, then traffic once the links have aligned.

    The testbench moves the phase pads' loop delay and the divider start at
    every reset (tests/cases/phases.args), so the gearing comes up 44 times.
    """
    build = Builder("phases", seed)
    for link in (5, 11):
        build.link(link)
    time_ns = 0
    for index in range(count):
        time_ns += spacing
        build.event(time_ns, "reset_core")
    build.host_time = time_ns + RESET_SETTLE_NS
    build.route(5, path_of(5), [11])
    build.route(11, path_of(11), [5])
    build.output(11, 5)
    build.output(5, 11)
    start = time_ns + ALIGN_NS
    for link in (5, 11):
        build.link_free[link] = max(build.link_free[link], start)
        build.stream(link, start + 13 * link, start + 40000, path_of(link), [64, 128, 256], load=0.85)
    return build.finish(c.OUT_LATENCY_RESET)


def dr3(seed):
    build = Builder("dr3", seed)
    build.link(4)
    latency = 300000
    build.route(4, path_of(4), [10])
    build.output(10, 4, latency=latency)
    start = build.configured()
    time_ns = start
    while time_ns < start + 320000:
        time_ns = build.frame(4, time_ns, path_of(4), 64)
    return build.finish(latency)


# Registers that only the register scenario touches
REG_IRQ_STATUS   = 0x0004
REG_IRQ_ENABLE   = 0x0005
REG_SCRATCH      = 0x0006
REG_PHASE        = 0x0007
REG_SYNC_LAST    = 0x000C
REG_LOCAL_COUNT  = 0x000F
REG_UNMAPPED     = 0x0012
LINK_STATUS      = 1
LINK_DELAY       = 2
LINK_DELAY_VALID = 3
OUT_STATUS       = 2
ETH_DELAY        = 3
COUNTER_SPARE    = 393
IRQ_SYNC_ERROR   = 0x4
STATUS_LOCKED_UP = 0x7          # pll_lock, left_ready, right_ready
STATUS_TB_LOADED = 0x8
PLL_SYNC_PERIOD_NS = 4000
PLL_STOP_NS      = 5000


def inject_word(unit, bit, double=False, header=False, table=False):
    """INJECT value that arms one injection."""
    return (1 << 31) | (int(table) << 16) | (unit << 12) | (int(header) << 8) | (int(double) << 7) | bit


def registers(seed):
    build = Builder("registers", seed)
    build.link(0)
    build.link(6)
    build.sync(20000)

    # Global registers ahead of arming
    build.write(c.REG_TB_PROG_HI, 0, block=False)
    edge = build.arm()
    build.write(REG_IRQ_ENABLE, 0xF, block=False)
    build.write(REG_SCRATCH, 0x5A5A1234, block=False)

    # Single-bit error in the active entry, double-bit error in a disabled one
    build.write(c.REG_INJECT, inject_word(0, 3, table=True), block=False)
    build.route(0, path_of(0), [6])
    build.write(c.REG_INJECT, inject_word(0, 9, double=True, table=True), block=False)
    build.write(c.path_register(0, 0, 18), 0)
    build.route(0, path_of(0), [6], bank=1)
    build.route(6, path_of(6), [0])
    build.route(6, path_of(6), [0], bank=1)
    build.write(c.out_register(6, c.OUT_LATENCY), c.OUT_LATENCY_RESET)
    build.output(6, 0)
    build.output(0, 6, mode=1)
    build.output(6, 0, latency=c.OUT_LATENCY_RESET, bank=1)
    build.output(0, 6, mode=1, bank=1)

    # Delay-line errors in the first word of output 6 and a header check bit of output 0
    build.write(c.REG_INJECT, inject_word(6, 5), block=False)
    build.write(c.REG_INJECT, inject_word(0, 70, header=True), block=False)
    last_inject = inject_word(0, 70, header=True)

    # Settings read back while the links align
    build.read(c.REG_ID, c.ID_VALUE)
    build.read(c.REG_VERSION, c.VERSION_VALUE)
    build.read(c.REG_CTRL, 0)
    build.read(REG_IRQ_ENABLE, 0xF)
    build.read(REG_SCRATCH, 0x5A5A1234)
    build.read(REG_UNMAPPED, 0)
    build.read(c.REG_TB_PROG_LO, build.partner_time(edge) & 0xFFFFFFFF)
    build.read(c.REG_TB_PROG_HI, 0)
    build.read(c.link_register(0, c.LINK_CTRL), 1)
    build.read(c.out_register(0, c.OUT_CTRL), 0x603)
    build.read(c.out_register(6, c.OUT_LATENCY), c.OUT_LATENCY_RESET)
    build.read(c.out_register(0, c.OUT_CTRL, 1), 0x603)
    build.read(c.REG_SWAP_TIME, 0)
    start = build.configured()

    # Traffic with header faults, then a bank swap
    build.stream(6, start + 17, start + 40000, path_of(6), [64, 128])
    time_ns = build.stream(0, start, start + 12000, path_of(0), [64, 128, 256])
    time_ns = build.frame(0, time_ns, 18, 64)
    time_ns = build.frame(0, time_ns, 17, 64)
    time_ns = build.frame(0, time_ns, path_of(0), 64, trunc=8)
    time_ns = build.frame(0, time_ns, path_of(0), 2100)
    corrected = sum(1 for frame in build.stimulus.frames if frame.link == 0 and frame.path == path_of(0))
    build.host_time = max(build.host_time, time_ns + 2000)
    build.write(c.REG_CTRL, c.CTRL_BANK_SWAP)
    build.write(c.REG_SYNC_PERIOD, 20100, block=False)
    build.stream(0, build.host_time + 3000, start + 40000, path_of(0), [64, 96])

    # Every register once
    build.host_time = max(build.host_time, start + 48000)
    build.read(c.REG_STATUS, 0x0041081F, mask=0x00410C3F)
    build.read(REG_IRQ_STATUS, 0x4, mask=0x4)
    build.write(REG_IRQ_STATUS, 0x1F, block=False)
    build.read(c.REG_TB_OFFSET_LO)
    build.read(c.REG_TB_OFFSET_HI)
    build.read(REG_SYNC_LAST)
    build.read(c.REG_SYNC_PERIOD, 20100)
    build.read(c.REG_INJECT, last_inject & 0x7FFFFFFF)
    build.read(REG_LOCAL_COUNT)
    build.read(c.link_register(6, LINK_STATUS), 1, mask=1)
    build.read(c.link_register(6, LINK_DELAY))
    build.read(c.link_register(6, LINK_DELAY_VALID), 1)
    build.read(c.out_register(6, c.OUT_CTRL), 0x001)
    build.read(c.out_register(6, OUT_STATUS))
    build.read(c.path_register(0, 0, path_of(0)), 0x1040)
    build.read(c.path_register(0, 0, 18))
    build.write(c.da_register(5, False), 0x33445566, block=False)
    build.write(c.da_register(5, True), 0x80410022, block=False)
    build.read(c.da_register(5, False), 0x33445566)
    build.read(c.da_register(5, True), 0x80410022)
    build.read(REG_PHASE, 0, mask=0x0303)
    build.read(c.eth_register(1, ETH_DELAY), 0, mask=0x00FF0004)

    # Counters, the high word of a wide one right after its low word
    counter = c.REG_COUNTER_BASE
    build.read(counter + c.link_counter(0, c.C_LINK_PATH_SEC), corrected)
    build.read(counter + c.link_counter(0, c.C_LINK_PATH_DED), 1)
    build.read(counter + c.link_counter(0, c.C_LINK_DISCARD_PATH), 2)
    build.read(counter + c.link_counter(0, c.C_LINK_DISCARD_HEADER), 1)
    build.read(counter + c.out_counter(6, c.C_OUT_SEC), 1)
    build.read(counter + c.out_counter(0, c.C_OUT_SEC))
    build.read(counter + c.link_counter(6, c.C_LINK_GOOD))
    build.read(counter + c.link_counter(6, c.C_LINK_GOOD) + 1, 0)
    build.read(counter + COUNTER_SPARE, 0)
    build.read(counter + c.global_counter(c.C_REFUSED), 0)

    # RESET_N resets reg_clk too, so a read cut by it is dropped and has no
    # defined data. The next read sees the reset values.
    read_start = build.read(REG_SCRATCH)
    build.event(read_start + 4000, "reset_core")
    build.host_time = read_start + 20000
    build.read(REG_SCRATCH, 0)
    build.host_time += 5000
    return build.finish(c.OUT_LATENCY_RESET)


def framing(seed):
    build = Builder("framing", seed)
    build.link(1)
    build.link(7)
    build.route(1, path_of(1), [7])
    build.route(7, path_of(7), [1])
    build.output(7, 1)
    build.output(1, 7)
    start = build.configured()

    # Link 1 goes down inside a long frame, and the right side is reset
    time_ns = build.stream(1, start, start + 10000, path_of(1), [64, 128])
    build.frame(1, time_ns, path_of(1), 1024)
    cut = build.stimulus.frames[-1].time_ns + 8000
    build.event(cut, "link_down", link=1, duration_ns=20000)
    build.link_free[1] = cut + RELINK_GAP_NS

    # Runaway frame, then a code error
    time_ns = build.stream(7, start + 31, start + 8000, path_of(7), [64])
    time_ns = build.frame(7, time_ns, path_of(7), 2300)
    time_ns = build.frame(7, time_ns, path_of(7), 64, code_err=30)
    time_ns = build.stream(7, time_ns, start + 30000, path_of(7), [64, 128])
    build.event(time_ns + 2000, "reset_side", side="right")
    build.link_free[7] = time_ns + 2000 + RELINK_GAP_NS

    resume = max(build.link_free.values())
    for link in (1, 7):
        build.link_free[link] = resume
        build.stream(link, resume + 23 * link, resume + 20000, path_of(link), [64, 256])
    build.host_time = max(build.host_time, resume + 25000)
    counter = c.REG_COUNTER_BASE
    build.read(counter + c.link_counter(1, c.C_LINK_TRUNC), 1)
    build.read(counter + c.link_counter(7, c.C_LINK_LEN), 1)
    build.read(counter + c.link_counter(7, c.C_LINK_DISCARD_HEADER), 1)
    return build.finish(c.OUT_LATENCY_RESET)


def inject_into_word(build, frame, word, not_before):
    """Start time of an INJECT write that lands between data words word - 1 and word.

    Transfers start on the testbench's 20 ns SCK grid, so the start with the
    widest margin on both sides of the landing window is taken.
    """
    pin = Fraction(pin_time_ps(build.stimulus, frame), 1000)
    writes = frame_writes(pin, frame.length)
    before, after = writes[word][3], writes[word + 1][2]
    middle = (before + after) / 2 - (c.INJECT_EARLY_NS + c.INJECT_LATE_NS) / 2
    best = None
    for start in range(int(middle) // 20 * 20 - 40, int(middle) + 60, 20):
        landing = Fraction(inject_start_ps(start), 1000)
        margin = min(landing + c.INJECT_EARLY_NS - before, after - landing - c.INJECT_LATE_NS)
        if start >= not_before and (best is None or margin > best[0]):
            best = (margin, start)
    if best is None or best[0] <= 0:
        raise ValueError("no INJECT start lands cleanly inside word %d" % word)
    return best[1]


def ramerrors(seed):
    build = Builder("ramerrors", seed)
    header_link, payload_link = 1, 10
    header_out, payload_out = 7, 4
    for link in (header_link, payload_link):
        build.link(link)
    build.route(header_link, path_of(header_link), [header_out])
    build.route(payload_link, path_of(payload_link), [payload_out])
    build.output(header_out, header_link)
    build.output(payload_out, payload_link)
    start = build.configured()
    counter = c.REG_COUNTER_BASE

    # Clean frames ahead of the errors
    build.frame(header_link, start, path_of(header_link), 256)
    build.frame(payload_link, start + 1000, path_of(payload_link), 256)

    # Header double error, landing while output 7 is idle, flushes the next frame
    build.host_time = start + 10000
    build.write(c.REG_INJECT, inject_word(header_out, 20, double=True, header=True), block=False)
    build.frame(header_link, start + 25000, path_of(header_link), 128)

    # The flushed frame has been written and released, and no frame follows yet
    build.host_time = start + 32000
    build.read(c.out_register(header_out, OUT_STATUS), 0, mask=0xFFF)
    build.frame(header_link, start + 50000, path_of(header_link), 64)

    # Double error in payload word 100 aborts the frame, a single one is corrected
    build.frame(payload_link, start + 50000, path_of(payload_link), 2048)
    aborted = build.stimulus.frames[-1]
    build.host_time = inject_into_word(build, aborted, 100, build.host_time)
    build.write(c.REG_INJECT, inject_word(payload_out, 33, double=True), block=False)
    build.frame(payload_link, start + 100000, path_of(payload_link), 1024)
    corrected = build.stimulus.frames[-1]
    build.host_time = inject_into_word(build, corrected, 40, build.host_time)
    build.write(c.REG_INJECT, inject_word(payload_out, 45), block=False)
    last_inject = inject_word(payload_out, 45)

    # Line fill, INJECT and counters once every frame so far has gone
    build.host_time = max(build.host_time, build.link_free[payload_link] + 5000)
    reads = [(c.out_register(header_out, OUT_STATUS), 0xFFF), (c.out_register(payload_out, OUT_STATUS), 0xFFF),
             (c.REG_INJECT, 0xFFFFFFFF)]
    for output in (header_out, payload_out):
        for k in (c.C_OUT_SENT, c.C_OUT_SENT + 1, c.C_OUT_ABORTED, c.C_OUT_SEC, c.C_OUT_DED, c.C_OUT_FLUSH,
                  c.C_OUT_UNDERRUN):
            reads.append((counter + c.out_counter(output, k), 0xFFFFFFFF))
    first_read = len(build.stimulus.host)
    for address, mask in reads:
        build.read(address, 0, mask=mask)

    # Expectations from the model, on the log of a faultless slice
    before = copy.deepcopy(build.stimulus)
    before.end_ns = build.host_time
    before = parse_stimulus(format_stimulus(before))
    prediction = predict(before, parse_log(ideal_log(before)), nominal_offsets=True)
    if prediction.issues:
        raise ValueError("ramerrors: model issue %s" % prediction.issues[0])
    counts = prediction.counters[0]
    for op in build.stimulus.host[first_read:]:
        if op.address == c.REG_INJECT:
            op.expect = last_inject & 0x7FFFFFFF
        elif op.address >= c.REG_COUNTER_BASE:
            op.expect = counts.get(op.address - c.REG_COUNTER_BASE, 0)

    # Clean frames after the errors
    resume = build.host_time + 2000
    for link in (header_link, payload_link):
        build.link_free[link] = max(build.link_free[link], resume)
        build.stream(link, resume + 37 * link, resume + 30000, path_of(link), [64, 128, 256], load=0.5)
    stimulus = build.finish(c.OUT_LATENCY_RESET)
    return stimulus


def pllstatus(seed):
    """A PLL lock loss while both sides are up and an enabled alarm holds IRQ_N low.

    SYNC comes every 4 us against the reset period of 1 ms, so every edge
    after the first is a sync error. The testbench judges the LEDs and IRQ_N
    through the loss (+pll_irq_low in tests/cases/pllstatus.args), and the
    reads show the alarm before it and the lock and both sides after it.
    """
    return _pll_loss("pllstatus", seed)


def pllphy(seed):
    """pllstatus with both RGMII ports enabled, for the PHY reset pins (+pll_phy_reset)."""
    return _pll_loss("pllphy", seed, ports=True)


def _pll_loss(name, seed, ports=False):
    build = Builder(name, seed)
    build.sync(PLL_SYNC_PERIOD_NS, prog=0)
    if ports:
        for port in range(c.PORTS):
            build.write(c.eth_register(port, c.ETH_CTRL), c.ETH_CTRL_ENABLE)
    build.write(REG_IRQ_ENABLE, IRQ_SYNC_ERROR)
    build.read(REG_IRQ_STATUS, expect=IRQ_SYNC_ERROR, mask=IRQ_SYNC_ERROR)
    stop = build.host_time + 2000
    build.event(stop, "pll_loss", duration_ns=PLL_STOP_NS)
    build.host_time = stop + PLL_STOP_NS + RESET_SETTLE_NS
    build.read(c.REG_STATUS, expect=STATUS_LOCKED_UP, mask=STATUS_LOCKED_UP | STATUS_TB_LOADED)
    build.read(REG_IRQ_ENABLE, expect=0)
    if ports:
        build.read(c.eth_register(0, c.ETH_CTRL), expect=0)
    return build.finish(0)


def readback(seed):
    """Every link and output unit register written with values apart per unit and bank, then read back.

    Bank 1 latencies also carry bit 19 + o, and bit 31 on odd outputs, beyond SPAN, because the register
    holds all 32 bits. LINK_STATUS is masked in aligned, tap and rx_phase and LINK_DELAY is read unchecked,
    because no link line drives them. OUT_STATUS reads 0 with no frame.
    """
    build = Builder("readback", seed)
    for output in range(c.OUTPUTS):
        for bank in (0, 1):
            source = (output + 5 + 2 * bank) % c.OUTPUTS
            flags = (output + bank) & 3
            latency = 2000 + 23457 * output if bank == 0 else \
                (3001 + 24681 * output) | 1 << (19 + output) | (output & 1) << 31
            build.write(c.out_register(output, c.OUT_CTRL, bank), source << 8 | flags, block=False)
            build.write(c.out_register(output, c.OUT_LATENCY, bank), latency, block=False)

    # Enable is unit bit 0 xor bit 2 and the port bit 1 xor bit 3
    link_ctrl = [(link ^ link >> 2) & 1 | ((link >> 1 ^ link >> 3) & 1) << 2 for link in range(c.LINKS)]
    for link in range(c.LINKS):
        build.write(c.link_register(link, c.LINK_CTRL), link_ctrl[link], block=False)

    unused_link = list(range(4, 16))
    for link in range(c.LINKS):
        build.read(c.link_register(link, 0), expect=link_ctrl[link])
        build.read(c.link_register(link, 1), expect=0, mask=0xFFE080FE)
        build.read(c.link_register(link, 2))
        build.read(c.link_register(link, 3), expect=0)
        build.read(c.link_register(link, unused_link[link]), expect=0)
    for unit, register in ((12, 0), (13, 1), (14, 3), (15, 15)):
        build.read(c.REG_LINK_BASE + c.LINK_STRIDE * unit + register, expect=0)

    unused_output = [3, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15]
    for output in range(c.OUTPUTS):
        base = c.out_register(output, c.OUT_CTRL)
        build.read(base + 0, expect=(output + 5) % c.OUTPUTS << 8 | output & 3)
        build.read(base + 1, expect=2000 + 23457 * output)
        build.read(base + 2, expect=0)
        build.read(base + 8, expect=(output + 7) % c.OUTPUTS << 8 | (output + 1) & 3)
        build.read(base + 9, expect=(3001 + 24681 * output) | 1 << (19 + output) | (output & 1) << 31)
        build.read(base + unused_output[output % len(unused_output)], expect=0)
    for unit, register in ((12, 0), (13, 1), (14, 8), (15, 9)):
        build.read(c.out_register(0, c.OUT_CTRL) + 16 * unit + register, expect=0)
    return build.finish(0)


SCENARIOS = {
    "smoke": smoke, "load90": load90, "late": late, "dr2": dr2, "dr5": dr5, "dr6": dr6,
    "dr10": dr10, "case2": case2, "resets": resets, "resets3": resets3, "load90full": load90full, "dr3": dr3,
    "registers": registers, "readback": readback, "framing": framing, "ramerrors": ramerrors, "phases": phases,
    "pllstatus": pllstatus, "pllphy": pllphy,
}

DESCRIPTIONS = {
    "smoke": "all links, one source per output, both modes, errors",
    "load90": "90 % of payload rate on every link",
    "late": "latency below the pin-to-pin floor",
    "dr2": "link-compensated latency just above the floor",
    "dr5": "phase wander across a bit boundary and a relink",
    "dr6": "time base armed under load, far-end stamp step",
    "dr10": "source change in mid-frame",
    "case2": "corrupted stamp with a CRC error",
    "resets": "twenty core resets with traffic",
    "resets3": "three core resets with traffic",
    "load90full": "90 % of payload rate on every link for 2 ms",
    "dr3": "300 us of 64-byte payloads at full load",
    "registers": "every register, error injection, bank swap with both output banks, IRQ, read cut by a reset",
    "readback": "every link and output unit register written and read back, units 12 to 15 read as 0",
    "framing": "link loss in a frame, runaway and code errors, side reset",
    "ramerrors": "delay-line double errors in a header and a payload word, one single",
    "phases": "gearing brought up 44 times across the phase pads' loop delay",
    "pllstatus": "PLL lock loss with both sides up and an enabled alarm",
    "pllphy": "PLL lock loss with both RGMII ports enabled",
}


SCENARIOS.update(ethcases.SCENARIOS)
DESCRIPTIONS.update(ethcases.DESCRIPTIONS)


def _remap_scenarios():
    from . import remapcases
    SCENARIOS.update(remapcases.SCENARIOS)
    DESCRIPTIONS.update(remapcases.DESCRIPTIONS)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fhs_model.gen", description="write stimulus files")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args(argv)
    _remap_scenarios()
    names = arguments.names or list(SCENARIOS)
    for name in names:
        if name not in SCENARIOS:
            parser.error("unknown scenario %r" % name)
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        stimulus = SCENARIOS[name](arguments.seed)
        header = ["generated by: PYTHONPATH=tests/model python3 -m fhs_model.gen --seed %d %s"
                  % (arguments.seed, name),
                  "%s, %d frames, %d host transfers, %d ns"
                  % (DESCRIPTIONS[name], len(stimulus.frames), len(stimulus.host), stimulus.end_ns)]
        if stimulus.has_ethernet():
            header.append("%d Ethernet frames, %d control frames in %d fragments"
                          % (len(stimulus.eth), len(stimulus.control), len(stimulus.fragments)))
        write_stimulus(os.path.join(arguments.out, name + ".stim"), stimulus, header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
