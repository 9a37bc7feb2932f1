# ----------------------------------------------------------------------------
# remapcases.py  Stimulus scenarios of the hitless path remap
# ----------------------------------------------------------------------------
"""Scenarios that remap paths under load with timed and immediate swaps.

RemapBuilder keeps both banks of the configuration, writes into the shadow
exactly the entries that differ from the next configuration, and places the
frames that a swap is meant to meet on the routers' cycles, counted from the
cycle s in which the routers see the swap.  Background traffic then fills
every link around those frames.
"""

import copy
from math import ceil

from . import constants as c
from .gen import Builder, frame_symbols
from .ideal import ideal_log
from .log import parse_log
from .model import predict, router_cycles
from .stim import FrameSpec, format_stimulus, parse_stimulus

# Epoch of the first segment and of a segment after a core reset in the
# testbench, as logged by the release 1.0 runs (load90, smoke, resets3)
EPOCH_SIM_NS = 5180
RESET_EPOCH_SIM_NS = 1036

ARM_MARGIN_NS = 2000            # arming write landed to T
PROCEDURE_NS = 160              # section 16.7: old end at the router pins to T
GUARD_NS = 200                  # background frames keep clear of placed ones
CYCLE = c.CORE_STEP_NS


def crossing(output):
    return (output + 6) % c.LINKS


def path_of(link):
    return 16 + link


class Config:
    """One bank: output settings and path entries."""

    def __init__(self):
        self.outputs = {output: (0, 0, c.OUT_LATENCY_RESET, False) for output in range(c.OUTPUTS)}
        self.paths = {}

    def copy(self):
        return copy.deepcopy(self)

    def control(self, output):
        source, mode, _, enable = self.outputs[output]
        return (source << 8) | (mode << 1) | int(enable)


class RemapBuilder(Builder):
    """Builder with both banks, swaps and placed frames."""

    def __init__(self, name, seed, epoch=EPOCH_SIM_NS):
        super().__init__(name, seed)
        self.epoch = epoch
        self.banks = [Config(), Config()]
        self.active = 0
        self.placed = {link: [] for link in range(c.LINKS)}     # (start sim, end sim) per link
        self.quiet = {link: [] for link in range(c.LINKS)}      # sim windows with no background frame
        self.swap_cycles = []

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------
    def write_bank(self, bank, config, block=False):
        """Write every entry of bank that differs from config."""
        held = self.banks[bank]
        for output in range(c.OUTPUTS):
            if config.outputs[output][2] != held.outputs[output][2]:
                self.write(c.out_register(output, c.OUT_LATENCY, bank), config.outputs[output][2], block=block)
            if config.control(output) != held.control(output):
                self.write(c.out_register(output, c.OUT_CTRL, bank), config.control(output), block=block)
        for key in sorted(set(config.paths) | set(held.paths)):
            if config.paths.get(key, 0) != held.paths.get(key, 0):
                link, path = key
                mask = config.paths.get(key, 0)
                self.write(c.path_register(link, bank, path), (0x1000 | mask) if mask else 0, block=block)
        self.banks[bank] = config.copy()

    def local(self, sim_ns):
        return sim_ns - self.epoch

    def sim(self, local_ns):
        return local_ns + self.epoch

    def arm_swap(self, residue, earliest_s=None):
        """SWAP_TIME and CTRL.swap_at_time at the host cursor; returns (T, s) local.

        T is the first multiple of 16 after the arming write has surely
        landed (and s no earlier than earliest_s) with s = residue mod 80,
        because a link whose T_rx is 0 mod 20 brings a first header byte
        only in four of every five cycles.
        """
        swap_time_write = self.host_time
        arm_start = swap_time_write + c.SPI_WRITE_NS + 400
        landed = self.local(arm_start + c.APPLY_LATE_NS + ARM_MARGIN_NS)
        target = CYCLE * ceil(landed / CYCLE)
        lead = CYCLE * (1 + c.SWAP_ROUTER_CYCLES)
        if earliest_s is not None:
            target = max(target, earliest_s - lead)
        while (target + lead) % (5 * CYCLE) != residue:
            target += CYCLE
        self.write(c.REG_SWAP_TIME, target)
        self.write(c.REG_CTRL, c.CTRL_SWAP_AT_TIME)
        self.active = 1 - self.active
        self.swap_cycles.append(target + CYCLE)
        return target, target + lead

    # ------------------------------------------------------------------------
    # Frames on the routers' cycles
    # ------------------------------------------------------------------------
    def t_rx_for(self, link, cycle, symbol):
        """Local T_rx on the link's grid whose symbol k is at the router in exactly cycle.

        Partners of these cases keep their phase below 1 ns, so T_rx is the
        pin time floored, 0 mod 20 after the epoch of the testbench's start.
        """
        residue = -self.epoch % c.SYMBOL_NS
        first = cycle - c.SYMBOL_NS * symbol - c.RX_ROUTER_LATE_NS - c.SYMBOL_NS
        first += (residue - first) % c.SYMBOL_NS
        for t_rx in range(first, first + 3 * c.SYMBOL_NS, c.SYMBOL_NS):
            if router_cycles(t_rx, symbol) == (cycle, cycle):
                return t_rx
        return None

    def place(self, link, t_rx, path, length, **flags):
        """A frame whose start symbol reaches the pin at local t_rx."""
        start = self.grid(link, self.sim(t_rx))
        stamp = (self.partner_time(start) - self.stimulus.links[link].delay_ns) & c.COUNT_MASK
        self.stimulus.frames.append(FrameSpec(link, start, path, length, self.frame_seed, stamp=stamp, **flags))
        if t_rx != self.local(start):
            raise ValueError("link %d: T_rx %d is off its grid" % (link, t_rx))
        self.frame_seed += 1
        end = start + c.SYMBOL_NS * frame_symbols(length)
        self.placed[link].append((start, end))
        self.link_free[link] = max(self.link_free[link], end + c.SYMBOL_NS)
        return self.stimulus.frames[-1]

    def place_at_sop(self, link, cycle, path, length):
        t_rx = self.t_rx_for(link, cycle, 1)
        if t_rx is None:
            raise ValueError("link %d: no start reaches its router in cycle %d" % (link, cycle))
        return self.place(link, t_rx, path, length)

    def place_ending(self, link, cycle, path, length):
        """A frame whose end symbol is at the router in exactly cycle."""
        t_rx = self.t_rx_for(link, cycle, 1 + c.HEADER_BYTES + length + c.CRC_BYTES)
        if t_rx is None:
            raise ValueError("link %d: no end reaches its router in cycle %d" % (link, cycle))
        return self.place(link, t_rx, path, length)

    def hold_quiet(self, link, start_sim, stop_sim):
        self.quiet[link].append((start_sim, stop_sim))

    # ------------------------------------------------------------------------
    # Background
    # ------------------------------------------------------------------------
    def background(self, links, start, stop, lengths, load):
        """Frames on each link from start to stop around placed frames and quiet windows."""
        for link in links:
            busy = sorted(self.placed[link] + self.quiet[link])
            time_ns = start + 23 * link
            while True:
                length = self.random.choice(lengths)
                symbols = max(frame_symbols(length) + 1, ceil(length / load))
                end = time_ns + c.SYMBOL_NS * (frame_symbols(length) + 1)
                if time_ns + symbols * c.SYMBOL_NS > stop:
                    break
                clash = [item for item in busy if item[0] - GUARD_NS < end and time_ns < item[1] + GUARD_NS]
                if clash:
                    time_ns = max(item[1] for item in clash) + GUARD_NS
                    continue
                self.place(link, self.local(self.grid(link, time_ns)), path_of(link), length)
                busy = sorted(busy + [self.placed[link][-1]])
                time_ns += symbols * c.SYMBOL_NS

    def sort_frames(self):
        self.stimulus.frames.sort(key=lambda frame: (frame.time_ns, frame.link))


def expect_from_model(build, first_read, epoch=EPOCH_SIM_NS, reset_epoch=RESET_EPOCH_SIM_NS):
    """Give the counter reads from first_read on the model's counts at their time."""
    before = copy.deepcopy(build.stimulus)
    before.end_ns = build.host_time
    before = parse_stimulus(format_stimulus(before))
    prediction = predict(before, parse_log(ideal_log(before, epoch_ns=epoch, reset_epoch_ns=reset_epoch)),
                         nominal_offsets=True)
    if prediction.issues:
        issue = prediction.issues[0]
        raise ValueError("%s: model issue %s %s %s %s %s" % (build.name, issue.where, issue.frame, issue.field,
                                                             issue.expected, issue.got))
    resets = [event.time_ns for event in before.events if event.kind in ("reset_core", "pll_loss")]
    for op in build.stimulus.host[first_read:]:
        if op.kind != "read" or op.expect is not None or op.address < c.REG_COUNTER_BASE:
            continue
        segment = sum(1 for reset in resets if reset <= op.time_ns)
        start = epoch if segment == 0 else resets[segment - 1] + reset_epoch
        local = op.time_ns - start
        index = op.address - c.REG_COUNTER_BASE
        events = prediction.events[segment].get(index)
        if events is not None:
            op.expect = sum(1 for time in events if time < local)
        else:
            op.expect = prediction.counters[segment].get(index, 0)
    return prediction


# ----------------------------------------------------------------------------
# CI case
# ----------------------------------------------------------------------------
def remap(seed):
    build = RemapBuilder("remap", seed)
    for link in range(c.LINKS):
        build.link(link, phase_ps=build.random.randrange(0, 900), delay_ns=build.random.randrange(100, 400))
    build.sync(20000)
    build.arm()

    # Bank 0: every output fed by the link across the die
    base = Config()
    for output in range(c.OUTPUTS):
        link = crossing(output)
        base.paths[(link, path_of(link))] = 1 << output
        base.outputs[output] = (link, 0, 4000 if output == 0 else c.OUT_LATENCY_RESET, True)
    build.write_bank(0, base, block=True)
    start = build.configured()
    counter = c.REG_COUNTER_BASE

    # ---- Swap 1: two sources change sides with RM-1 spacing, multicast,
    # ---- latency up, mode 0 to 1, starts before s and one in cycle s
    first = base.copy()
    # Outputs 3 and 4 raise L by 100 ns, so the new frame one or two cycles
    # behind the old one still has its R 40 ns after the old end's slot
    first.outputs[3] = (2, 0, 2100, True)                       # link 9 to link 2
    first.outputs[4] = (1, 0, 2100, True)                       # link 10 to link 1
    first.paths[(2, path_of(2))] = (1 << 8) | (1 << 3)
    first.paths[(1, path_of(1))] = (1 << 7) | (1 << 4)
    first.paths.pop((9, path_of(9)))
    first.paths.pop((10, path_of(10)))
    first.outputs[5] = (11, 0, 3000, True)                      # L up
    first.outputs[9] = (3, 1, 2500, True)                       # mode 0 to 1, R up by 500 - D
    first.outputs[10] = (4, 0, 2600, True)
    first.outputs[11] = (5, 0, 2300, True)
    first.outputs[2] = (8, 0, 2200, True)
    build.host_time = max(build.host_time, start + 2000)
    build.write_bank(1, first)
    build.read(c.out_register(3, c.OUT_CTRL, 1), first.control(3))
    _, s1 = build.arm_swap(CYCLE)
    build.place_ending(9, s1 - CYCLE, path_of(9), 64)           # old end in s - 1, new start in s
    build.place_at_sop(2, s1, path_of(2), 128)
    build.place_ending(10, s1 - CYCLE, path_of(10), 96)         # old end in s - 1, new start in s + 1
    build.place_at_sop(1, s1 + CYCLE, path_of(1), 64)
    build.place_at_sop(8, s1, path_of(8), 64)                   # first header byte in cycle s
    rm2 = {11: 1, 3: 2, 4: 4, 5: 11, 6: 6, 0: 7, 7: 9}
    for link, offset in rm2.items():
        build.place_at_sop(link, s1 - CYCLE * offset, path_of(link), 64)
    for link in list(rm2) + [2, 1, 8]:
        build.hold_quiet(link, build.sim(s1 - 3000), build.sim(s1 + 2000))
    build.host_time = max(build.host_time, build.sim(s1) + 20000)
    build.read(c.REG_STATUS, 0x0810, mask=0x0C30)
    build.read(c.REG_SWAP_LAST, build.swap_cycles[-1])

    # ---- Swap 2: output 3 back to link 9 by the procedure, latency down on
    # ---- output 0, a long frame keeps the swap pending, and a second swap
    # ---- and a shadow write meet it
    second = first.copy()
    second.outputs[3] = (9, 0, 2100, True)
    second.paths[(9, path_of(9))] = 1 << 3
    second.paths[(2, path_of(2))] = 1 << 8
    second.outputs[0] = (6, 0, 2500, True)                      # L down by 1500
    build.write_bank(0, second)
    target, s2 = build.arm_swap(4 * CYCLE)
    build.place_at_sop(7, s2 - CYCLE * 190, path_of(7), 2048)   # in progress at s, pending for 40 us
    rm2 = {11: 3, 3: 8, 4: 10, 5: 5, 8: 12}
    for link, offset in rm2.items():
        build.place_at_sop(link, s2 - CYCLE * offset, path_of(link), 64)
        build.hold_quiet(link, build.sim(s2 - 3000), build.sim(s2 + 1500))
    build.hold_quiet(7, build.sim(s2 - 3500), build.sim(s2 + 45000))

    # Section 16.7: link 2's last frame for output 3 ends at the pin (E + D)
    # 160 ns ahead of T, and link 9 starts its first new frame at T
    last_t_rx = target - PROCEDURE_NS - c.SYMBOL_NS * frame_symbols(128)
    build.place(2, last_t_rx - last_t_rx % c.SYMBOL_NS, path_of(2), 128)
    build.place(9, target + (-target) % c.SYMBOL_NS, path_of(9), 64)
    build.hold_quiet(2, build.sim(target - 5000), build.sim(target + 1000))

    # Link 6 (output 0) leaves the 1,500 ns that L falling needs, plus the
    # frame and 40 ns, between its last old and first new T_rx
    old_t_rx = target - 3000 - (target - 3000) % c.SYMBOL_NS
    build.place(6, old_t_rx, path_of(6), 64)
    build.hold_quiet(6, build.sim(old_t_rx - 1000), build.sim(old_t_rx + 1500 + 1560 + 40 + 400))

    # A second swap and a shadow write while the swap is pending
    build.host_time = build.sim(s2) + 500
    build.write(c.REG_CTRL, c.CTRL_BANK_SWAP)
    build.write(c.out_register(1, c.OUT_LATENCY, 1), 2100)
    build.host_time = max(build.host_time, build.sim(s2) + 50000)
    build.read(c.REG_SWAP_LAST, build.swap_cycles[-1])
    build.read(c.REG_STATUS, 0x0800, mask=0x0C30)

    # ---- Swap 3, at once: output 10 joins link 7's path while links 1, 4,
    # ---- 7 and 10 are quiet, and output 4 returns to link 10
    third = second.copy()
    third.outputs[10] = (7, 0, 2600, True)
    third.paths[(7, path_of(7))] = (1 << 1) | (1 << 10)
    third.paths.pop((4, path_of(4)))
    third.outputs[4] = (10, 0, c.OUT_LATENCY_RESET, True)
    third.paths[(10, path_of(10))] = 1 << 4
    third.paths[(1, path_of(1))] = 1 << 7
    build.write_bank(1, third)
    quiet_from = build.host_time
    build.write(c.REG_CTRL, c.CTRL_BANK_SWAP)
    build.active = 1 - build.active
    quiet_to = build.host_time + 3000
    for link in (1, 7, 10):
        build.hold_quiet(link, quiet_from - 3000, quiet_to)
    stop = quiet_to + 40000

    # Links whose path is disabled stay silent
    build.hold_quiet(9, build.sim(s1), build.sim(target))
    build.hold_quiet(10, build.sim(s1), quiet_to)
    build.hold_quiet(4, quiet_from - 3000, stop)
    build.background(range(c.LINKS), build.sim(s1) - 30000, stop, [64, 128, 256, 512], 0.7)
    build.sort_frames()

    # Counts once every frame has gone
    build.host_time = max(build.host_time, stop + 8000)
    first_read = len(build.stimulus.host)
    for output in range(c.OUTPUTS):
        build.read(counter + c.remap_counter(output))
    build.read(counter + c.global_counter(c.C_REFUSED))
    build.read(counter + c.link_counter(4, c.C_LINK_DISCARD_PATH))
    expect_from_model(build, first_read)
    return build.finish(4000)


# ----------------------------------------------------------------------------
# Full-length case
# ----------------------------------------------------------------------------
def remapfull(seed, cycles=5):
    """Pairs of outputs trade sources at timed swaps under 90 % load, among every kind of reset."""
    from .ethcases import EthMixin, mac
    from .gen import ALIGN_NS, CONFIG_START_NS, RELINK_GAP_NS, RESET_SETTLE_NS

    class FullBuilder(EthMixin, RemapBuilder):
        pass

    build = FullBuilder("remapfull", seed)
    build.eth_setup()
    for link in range(c.LINKS):
        build.link(link, phase_ps=build.random.randrange(0, 900), delay_ns=build.random.randrange(100, 400))
    build.phy(0, ppm=[(0, 80)])
    build.phy(1, ppm=[(0, -80)])
    build.sync(20000)
    sizes = [64, 128, 512, 1024, 1518]
    iq_sizes = [256, 512, 1024, 2048]
    phase = RELINK_GAP_NS + 20000
    remap_step = 160000
    cycle = ALIGN_NS + 300000 + 2 * phase + 3 * remap_step + 460000
    counter = c.REG_COUNTER_BASE
    pairs = [(0, 6), (1, 4), (7, 10), (2, 9), (3, 8), (5, 11), (2, 3), (8, 9), (0, 5), (6, 11)]
    broken = False
    remaps = 0
    for index in range(cycles):
        origin = index * cycle
        if index:
            build.event(origin, "reset_core")
            build.epoch = origin + RESET_EPOCH_SIM_NS
            for bank in build.banks:
                bank.outputs = Config().outputs
            build.active = 0
        build.host_time = origin + (CONFIG_START_NS if index == 0 else RESET_SETTLE_NS)

        # Bank 0 as the outputs' own crossing links, the time base, the ports
        config = Config()
        for output in range(c.OUTPUTS):
            link = crossing(output)
            config.paths[(link, path_of(link))] = 1 << output
            config.outputs[output] = (link, output & 1, c.OUT_LATENCY_RESET + 200 * (output & 1), True)
        build.write_bank(0, config, block=True)
        build.write_bank(1, config)
        build.arm()
        build.da(0, mac(0x0701), [1, 7])
        build.da(1, mac(0x0702), [4, 10])
        build.link_port(9, 1)
        build.enable_ports()
        aligned = max(origin + ALIGN_NS + 20000, build.host_time + 5000)

        # Events: side left with a right relink, side right with a left
        # relink, each with a receive reset of one port, and a MAC reset
        left_event = aligned + 150000 + 2 * remap_step
        right_event = left_event + phase
        stop = origin + cycle - 260000
        right_link, left_link = 6 + index % 6, index % 6
        build.event(left_event, "reset_side", side="left")
        build.event(left_event, "relink", link=right_link)
        build.event(right_event, "reset_side", side="right")
        build.event(right_event, "relink", link=left_link)
        down = {link: [] for link in range(c.LINKS)}
        for link in range(c.LINKS):
            if link < 6 or link == right_link:
                down[link].append((left_event - 3000, left_event + RELINK_GAP_NS))
            if link >= 6 or link == left_link:
                down[link].append((right_event - 3000, right_event + RELINK_GAP_NS))
            for window in down[link]:
                build.hold_quiet(link, *window)

        # Remaps: two with every link up, two while the left side realigns
        # and two while the right side does
        # The testbench's host sends a relink or side reset as a transfer of
        # its own, so host writes keep 30 us clear of the events
        moments = [aligned + 150000, aligned + 150000 + remap_step,
                   left_event + 200000, left_event + 200000 + remap_step,
                   right_event + 200000, right_event + 200000 + remap_step]
        last_s = None
        for number, moment in enumerate(moments):
            current = build.banks[build.active].copy()
            usable = [pair for pair in pairs
                      if all(not any(low - 70000 <= moment + 10000 and moment - 150000 <= high
                                     for low, high in down[current.outputs[output][0]]) for output in pair)]
            if not usable:
                continue
            pair = usable[(index + number) % len(usable)]
            new = current.copy()
            first_output, second_output = pair
            first_link = current.outputs[first_output][0]
            second_link = current.outputs[second_output][0]
            new.outputs[first_output] = (second_link,) + current.outputs[first_output][1:]
            new.outputs[second_output] = (first_link,) + current.outputs[second_output][1:]
            new.paths[(first_link, path_of(first_link))] = 1 << second_output
            new.paths[(second_link, path_of(second_link))] = 1 << first_output
            if current.outputs[first_output][1] == current.outputs[second_output][1] == 0:
                latency = current.outputs[first_output][2]
                new.outputs[first_output] = (second_link, 0, latency + 100, True)
            # The last swap has completed, 41.6 us at most after it
            build.host_time = max(build.host_time, moment - 140000)
            if last_s is not None:
                build.host_time = max(build.host_time, build.sim(last_s) + 45000)
            build.write_bank(1 - build.active, new)
            target, last_s = build.arm_swap(0)
            if build.sim(target) > moment + 10000:
                raise ValueError("remapfull: remap %d of cycle %d runs late" % (number, index))
            remaps += 1

            # Far ends stop the old paths 160 ns ahead of T and start the new ones at T
            for link in (first_link, second_link):
                build.hold_quiet(link, build.sim(target - PROCEDURE_NS - 400), build.sim(target + 300))
            if not broken and index == 0 and number == 0:
                # T inside a 2,048-byte frame of the old source of the first output
                frame_t_rx = target - 20000
                frame_t_rx -= (frame_t_rx + build.epoch) % c.SYMBOL_NS
                build.quiet[first_link] = [window for window in build.quiet[first_link]
                                           if window[1] < build.sim(target - 30000)]
                build.hold_quiet(first_link, build.sim(frame_t_rx) - 3000, build.sim(frame_t_rx) + 45000)
                build.place(first_link, frame_t_rx, path_of(first_link), 2048)
                broken = True
        build.host_time = max(build.host_time, left_event - 2000)
        build.write(c.eth_register(0, c.ETH_CTRL), c.ETH_CTRL_ENABLE | c.ETH_CTRL_RX_RESET, block=False)
        build.host_time = max(build.host_time, right_event - 2000)
        build.write(c.eth_register(1, c.ETH_CTRL), c.ETH_CTRL_ENABLE | c.ETH_CTRL_RX_RESET, block=False)
        build.host_time = max(build.host_time, right_event + phase + 20000)
        build.write(c.REG_CTRL, c.CTRL_MAC_RESET, block=False)

        # IQ at 90 % on every link, both ports at line rate, control frames
        build.background(range(c.LINKS), aligned, stop, iq_sizes, 0.9)
        for port in range(c.PORTS):
            build.port_free[port] = max(build.port_free[port], aligned)
            build.line_rate(port, aligned + 300 * port, stop - 40000, sizes, [mac(0x0701 + port)], ptp_every=7)
        for link in (3, 9):
            time_ns = aligned + 5000
            while time_ns < stop - 60000:
                if not any(low - 3000 <= time_ns <= high for low, high in down[link]):
                    build.control(link, time_ns, build.random.choice([64, 200, 600]), sizes=(36, 30),
                                  ptp=link % 4, correction=time_ns)
                time_ns += 30000

        # Remap counters and refusals, all read before the next core reset
        build.host_time = max(build.host_time, stop + 20000)
        for output in range(c.OUTPUTS):
            build.read(counter + c.remap_counter(output))
        build.read(counter + c.global_counter(c.C_REFUSED))
        if build.host_time > origin + cycle - 20000:
            raise ValueError("remapfull: host transfers of cycle %d run into the next core reset" % index)

    build.sort_frames()
    if remaps < 20 or not broken:
        raise ValueError("remapfull: %d remaps, rule broken %s" % (remaps, broken))
    expect_from_model(build, 0)
    port = c.port_counter
    build.read_counters(ports=(), extra=[port(number, k) for number in range(c.PORTS)
                                         for k in (c.C_PORT_RX_GOOD, c.C_PORT_FORWARDED, c.C_PORT_TX_SENT)])
    return build.eth_finish()


SCENARIOS = {"remap": remap, "remapfull": remapfull}
DESCRIPTIONS = {
    "remap": "three swaps under load, RM-1 and RM-2 placements, refused swap and write",
    "remapfull": "pairs of outputs trade sources at timed swaps under 90 % load with side, core, "
                 "MAC and receive resets, relinks and one swap inside a 2,048-byte frame",
}
