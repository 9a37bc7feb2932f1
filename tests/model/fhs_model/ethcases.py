# ----------------------------------------------------------------------------
# ethcases.py  Stimulus scenarios of the Ethernet ports and control traffic
# ----------------------------------------------------------------------------
"""Scenarios with RGMII traffic, control fragments and timing messages.

EthBuilder adds the PHYs, the MAC registers, Ethernet frames and link
partners' control frames to gen.Builder.  Fragments of a control frame are
placed in the gaps of the link's IQ frames, each with the idle the partner
needs before its next item, so no IQ frame ever waits for one.  Counters
are read once the traffic has drained, because the checks judge a counter
only when no event can still reach it.
"""

from math import floor

from . import constants as c
from .stim import ControlFrame, EthSpec, FragmentSpec, PhySpec

COUNTER_DRAIN_NS = c.ETH_DRAIN_NS + 20000
SYNC_READ_LANDING_NS = 5000             # a read reaches the counters after its 24th bit
PLL_STOP_NS = 3000
SYNC_HIGH_NS = 1000                     # SYNC pulse of the testbench
PLL_RELOCK_NS = PLL_STOP_NS + 6000      # reference back, four edges, 5 us to LOCK, reset release
RX_INJECT_SETTLE_NS = 1000
RX_FILL_LIMIT_MASK = 0xF80          # ETH_STATUS receive FIFO fill below 128 words
PORT_COUNTERS = (c.C_PORT_RX_GOOD, c.C_PORT_RX_BYTES, c.C_PORT_RX_FCS, c.C_PORT_RX_RUNT, c.C_PORT_RX_OVERSIZE,
                 c.C_PORT_RX_FULL, c.C_PORT_NO_DEST, c.C_PORT_NO_QUEUE, c.C_PORT_RX_PTP, c.C_PORT_FORWARDED,
                 c.C_PORT_TX_SENT, c.C_PORT_TX_BYTES, c.C_PORT_TX_ER, c.C_PORT_TX_PTP)


def mac(value):
    """A MAC address from its last two bytes, locally administered."""
    return 0x020000000000 | value


BROADCAST = 0xFFFFFFFFFFFF
MULTICAST = 0x01005E000001


class EthMixin:
    """Ethernet additions to gen.Builder."""

    def eth_setup(self):
        self.port_free = [0, 0]
        self.eth_seed = 7001
        self.control_id = 1
        self.fragment_free = {}
        self.eth_last = 0

    # ------------------------------------------------------------------------
    # PHYs and registers
    # ------------------------------------------------------------------------
    def phy(self, port, phase_ps=None, ppm=(), stops=()):
        phase_ps = self.random.randrange(8000) if phase_ps is None else phase_ps
        spec = PhySpec(port, phase_ps=phase_ps)
        spec.ppm = [(time_ns, value, 0) for time_ns, value in ppm]
        spec.stops = [(time_ns, duration, 0) for time_ns, duration in stops]
        self.stimulus.phys[port] = spec

    def ports_ready(self):
        """Time after which every write so far has landed, links aligned or not."""
        from .gen import HOST_GAP_NS, TRAFFIC_MARGIN_NS
        return self.host_time - HOST_GAP_NS - c.SPI_WRITE_NS + c.APPLY_LATE_NS + TRAFFIC_MARGIN_NS

    def enable_ports(self, ports=(0, 1)):
        for port in ports:
            self.write(c.eth_register(port, c.ETH_CTRL), c.ETH_CTRL_ENABLE)

    def da(self, entry, address, outputs):
        mask = sum(1 << output for output in outputs)
        self.write(c.da_register(entry, False), address & 0xFFFFFFFF)
        self.write(c.da_register(entry, True), (1 << 31) | (mask << 16) | (address >> 32))

    def flood(self, port, outputs):
        self.write(c.eth_register(port, c.ETH_FLOOD), sum(1 << output for output in outputs))

    def link_port(self, link, port):
        self.write(c.link_register(link, c.LINK_CTRL), 1 | (port << 2))

    # ------------------------------------------------------------------------
    # Frames from the PHYs
    # ------------------------------------------------------------------------
    def eth(self, port, time_ns, length, gap=c.IFG_BYTES, preamble=c.PREAMBLE_BYTES, **fields):
        """One PHY frame at or after time_ns; returns its nominal end (ns)."""
        start = max(int(time_ns), self.port_free[port])
        spec = EthSpec(port=port, time_ns=int(time_ns), length=length, seed=self.eth_seed, gap=gap,
                       preamble=preamble, **fields)
        self.eth_seed += 1
        self.stimulus.eth.append(spec)
        end = start + c.RGMII_BYTE_NS * (preamble + 1 + length)
        self.port_free[port] = end + c.RGMII_BYTE_NS * gap + 4
        self.eth_last = max(self.eth_last, end)
        return end

    def line_rate(self, port, start, stop, lengths, addresses, ptp_every=0, **fields):
        """Frames back to back at the minimum gap from start until stop; returns the count."""
        count = 0
        time_ns = max(start, self.port_free[port])
        while time_ns < stop:
            length = self.random.choice(lengths)
            address = addresses[count % len(addresses)]
            extra = dict(fields)
            if ptp_every and count % ptp_every == ptp_every - 1:
                extra.update(ptp=count % 4, correction=self.random.randrange(1 << 40))
                if count % (2 * ptp_every) == 2 * ptp_every - 1:
                    extra["tag"] = 0x0100 | (count & 0xFF)
                length = max(length, 90)
            self.eth(port, start, length, da=address, **extra)
            time_ns = self.port_free[port]
            count += 1
        return count

    # ------------------------------------------------------------------------
    # Control frames from link partners
    # ------------------------------------------------------------------------
    def iq_busy(self, link):
        """Sim-ns windows in which the partner of link sends IQ frames, idle after each included."""
        busy = []
        for frame in self.stimulus.frames:
            if frame.link == link:
                start = frame.time_ns
                busy.append((start - c.SYMBOL_NS, start + c.SYMBOL_NS * (frame.length + 13 + 2)))
        return sorted(busy)

    def control(self, link, time_ns, length, sizes=(36,), damage=None, end=None, busy=None, **fields):
        """Send one control frame in fragments from time_ns on link; returns the time after it.

        damage is a dict: {'flip': (fragment, byte)} or {'code_err': (fragment, byte)}.
        """
        ident = self.control_id
        self.control_id += 1
        frame = ControlFrame(ident=ident, length=length, seed=self.eth_seed, **fields)
        self.eth_seed += 1
        self.stimulus.control[ident] = frame
        busy = self.iq_busy(link) if busy is None else busy
        phase = self.stimulus.links[link].phase_ps
        time_ns = max(int(time_ns), self.fragment_free.get(link, 0))
        offset = 0
        number = 0
        damage = damage or {}
        while offset < length:
            slot = self.grid(link, time_ns)
            wanted = sizes[number % len(sizes)]
            following = next((start for start, stop in busy if stop > slot), None)
            inside = next((stop for start, stop in busy if start <= slot < stop), None)
            if inside is not None:
                time_ns = inside + 1
                continue
            room = c.FRAGMENT_MAX if following is None else floor((following - slot) / c.SYMBOL_NS) - 4
            count = min(wanted, length - offset, room)
            if count < 1:
                time_ns = following + 1
                continue
            last = offset + count == length
            fragment = FragmentSpec(link=link, time_ns=slot, ident=ident, offset=offset, count=count,
                                    start="first" if offset == 0 else "next",
                                    end="last" if last else "more")
            if last and end is not None:
                fragment.end = end
            for key, (at, byte) in damage.items():
                if at == number:
                    setattr(fragment, key, min(byte, count - 1))
            self.stimulus.fragments.append(fragment)
            offset += count
            number += 1
            time_ns = slot + c.SYMBOL_NS * (count + 3) + 1
        self.fragment_free[link] = time_ns
        self.eth_last = max(self.eth_last, time_ns)
        return time_ns

    # ------------------------------------------------------------------------
    # End of a case
    # ------------------------------------------------------------------------
    def read_counters(self, ports=(0, 1), outputs=(), links=(), port_counters=PORT_COUNTERS,
                      output_counters=(c.C_OUT_CF_SENT, c.C_OUT_CF_DROPPED),
                      link_counters=(c.C_LCTL_GOOD, c.C_LCTL_FCS, c.C_LCTL_ABORTED), extra=()):
        self.host_time = max(self.host_time, self.eth_last + COUNTER_DRAIN_NS,
                             max(self.link_free.values(), default=0) + COUNTER_DRAIN_NS)
        for port in ports:
            for k in port_counters:
                self.read(c.REG_COUNTER_BASE + c.port_counter(port, k))
        for output in outputs:
            for k in output_counters:
                self.read(c.REG_COUNTER_BASE + c.out_counter(output, k))
        for link in links:
            for k in link_counters:
                self.read(c.REG_COUNTER_BASE + c.lctl_counter(link, k))
        for index in extra:
            self.read(c.REG_COUNTER_BASE + index)

    def eth_finish(self):
        stimulus = self.finish(c.OUT_LATENCY_RESET)
        stimulus.end_ns = max(stimulus.end_ns, self.host_time + 2000)
        return stimulus


def builder(name, seed):
    from .gen import Builder

    class EthBuilder(EthMixin, Builder):
        pass

    build = EthBuilder(name, seed)
    build.eth_setup()
    return build


def crossing(output):
    return (output + 6) % c.LINKS


def path_of(link):
    return 16 + link


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def ethbasic(seed):
    build = builder("ethbasic", seed)
    for link in range(c.LINKS):
        build.link(link)
    build.phy(0)
    build.phy(1)

    # IQ on two outputs so fragments meet IQ frames
    for output in (1, 7):
        build.route(crossing(output), path_of(crossing(output)), [output])
        build.output(output, crossing(output))
    build.da(0, mac(0x0101), [1])
    build.da(1, mac(0x0102), [2, 3])
    build.da(2, mac(0x0107), [7])
    build.da(3, mac(0x0108), [8])
    build.da(4, mac(0x0109), [9, 10])
    # Entry 5 repeats the address of entry 0, whose mask must win
    build.da(5, mac(0x0101), [6])
    build.flood(0, [4, 5])
    build.flood(1, [5, 11])
    for link in range(c.LINKS):
        if link in (0, 3, 6, 9):
            build.link_port(link, 0 if link < 6 else 1)
    build.enable_ports()
    start = build.configured()
    for output in (1, 7):
        link = crossing(output)
        build.stream(link, start, start + 150000, path_of(link), [64, 128, 512, 1024], load=0.6)

    # Port 0: a burst at the minimum gap over four destinations, then the faults
    addresses = [mac(0x0101), mac(0x0102), mac(0x0107), mac(0x0108)]
    for index in range(16):
        build.eth(0, start, build.random.choice([64, 65, 100, 200]), da=addresses[index % 4])
    time_ns = build.port_free[0] + 2000
    build.eth(0, time_ns, 128, da=mac(0x0101), fcs_err=True)
    build.eth(0, time_ns, 60, da=mac(0x0102))
    build.eth(0, time_ns, 1530, da=mac(0x0107))
    build.eth(0, time_ns, 300, da=mac(0x0108), rx_er=150)
    build.eth(0, time_ns, 200, da=mac(0x0555))
    build.eth(0, time_ns, 64, da=BROADCAST)
    build.eth(0, time_ns, 1522, da=mac(0x0101), tag=0x0123)
    build.eth(0, time_ns, 1518, da=mac(0x0102))
    build.eth(0, time_ns, 64, da=mac(0x0107), preamble=1)
    build.eth(0, time_ns, 80, da=MULTICAST)
    build.eth(0, build.port_free[0] + 40000, 64, da=mac(0x0108))

    # Port 1: the same kinds in another order
    for index in range(12):
        build.eth(1, start + 3000, build.random.choice([64, 90, 333]), da=[mac(0x0109), mac(0x0108)][index % 2])
    time_ns = build.port_free[1] + 1000
    build.eth(1, time_ns, 1523, da=mac(0x0109))
    build.eth(1, time_ns, 63, da=mac(0x0109))
    build.eth(1, time_ns, 2000, da=mac(0x0108))
    build.eth(1, time_ns, 96, da=BROADCAST, fcs_err=True)
    build.eth(1, time_ns, 96, da=BROADCAST)
    build.eth(1, time_ns, 500, da=mac(0x0666), tag=0x0FFF)
    build.eth(1, time_ns, 70, da=mac(0x0109), rx_er=0)

    # Control frames from link partners to both ports, one of them on an IQ link
    time_ns = start + 5000
    for link, length in ((0, 64), (3, 300), (6, 128), (9, 1522), (0, 777), (6, 64)):
        build.control(link, time_ns, length, sizes=(36, 20, 7))
        time_ns += 3000
    port = c.port_counter
    build.read_counters(ports=(), extra=(
        port(0, c.C_PORT_RX_GOOD), port(0, c.C_PORT_RX_FCS), port(0, c.C_PORT_RX_RUNT), port(0, c.C_PORT_RX_OVERSIZE),
        port(0, c.C_PORT_NO_DEST), port(0, c.C_PORT_FORWARDED), port(0, c.C_PORT_TX_SENT), port(1, c.C_PORT_RX_GOOD),
        port(1, c.C_PORT_RX_FCS), port(1, c.C_PORT_RX_RUNT), port(1, c.C_PORT_RX_OVERSIZE), port(1, c.C_PORT_NO_DEST),
        c.out_counter(5, c.C_OUT_CF_SENT), c.lctl_counter(9, c.C_LCTL_GOOD)))
    return build.eth_finish()


def ethptp(seed):
    build = builder("ethptp", seed)
    for link in range(c.LINKS):
        build.link(link)
    build.phy(0)
    build.phy(1)
    for output in (2, 8):
        build.route(crossing(output), path_of(crossing(output)), [output])
        build.output(output, crossing(output))
    build.da(0, mac(0x0200), [2])
    build.da(1, mac(0x0201), [3])
    build.da(2, mac(0x0208), [8])
    build.da(3, mac(0x0209), [9, 10])
    build.flood(0, [2, 4])
    build.flood(1, [8])
    for link, port in ((2, 0), (5, 0), (8, 1), (11, 1)):
        build.link_port(link, port)
    build.enable_ports()
    start = build.configured()
    for output in (2, 8):
        link = crossing(output)
        build.stream(link, start, start + 140000, path_of(link), [64, 256, 1024], load=0.7)

    # Timing messages from the PHYs: every event type, tagged and not, and general messages
    corrections = [0, 0x0000000012345678, 0x7FFFFFFFFFFF0000, 0xFFFFFFFFFFFFFFFF, 0x0000FFFF00000000]
    time_ns = start + 1000
    for port, addresses in ((0, [mac(0x0200), mac(0x0201), MULTICAST]), (1, [mac(0x0208), mac(0x0209)])):
        for index in range(12):
            fields = {"ptp": index % 4 if index < 8 else (8, 9, 11, 12)[index - 8],
                      "correction": corrections[index % len(corrections)]}
            if index % 3 == 1:
                fields["tag"] = 0x2000 | index
            build.eth(port, time_ns + 1500 * index, build.random.choice([64, 90, 128, 200]),
                      da=addresses[index % len(addresses)], **fields)
        build.eth(port, time_ns + 20000, 100, da=addresses[0], tag=0x0005, ethertype=0x0800)
        build.eth(port, time_ns + 21000, 100, da=addresses[0], ethertype=0x8100)
        build.eth(port, time_ns + 22000, 1522, da=addresses[0], tag=0x0FFF, ptp=1, correction=0x55)

    # Timing messages from link partners, one with a line error and one with a code error
    time_ns = start + 3000
    for number, link in enumerate((2, 5, 8, 11, 2, 8)):
        tag = 0x0300 | number if number % 2 else None
        build.control(link, time_ns, build.random.choice([64, 86, 128]), sizes=(36, 11), tag=tag,
                      ptp=number % 4, correction=corrections[number % len(corrections)])
        time_ns += 4000
    build.control(2, time_ns, 90, sizes=(36,), ptp=0, correction=1, damage={"flip": (1, 5)})
    build.control(8, time_ns, 90, sizes=(36,), ptp=3, correction=2, tag=0x0042, damage={"code_err": (1, 5)})
    time_ns += 8000
    build.control(5, time_ns, 70, sizes=(36,), ptp=9, correction=3)
    build.control(11, time_ns, 1522, sizes=(36, 29), ptp=2, correction=corrections[2], tag=0x0001)
    port = c.port_counter
    build.read_counters(ports=(), extra=(
        port(0, c.C_PORT_RX_PTP), port(1, c.C_PORT_RX_PTP), port(0, c.C_PORT_TX_PTP), port(1, c.C_PORT_TX_PTP),
        c.lctl_counter(2, c.C_LCTL_FCS), c.lctl_counter(8, c.C_LCTL_ABORTED), c.lctl_counter(11, c.C_LCTL_GOOD),
        c.out_counter(8, c.C_OUT_CF_SENT), c.out_counter(2, c.C_OUT_CF_DROPPED), c.out_counter(8, c.C_OUT_CF_DROPPED),
        port(0, c.C_PORT_NO_QUEUE), port(1, c.C_PORT_NO_QUEUE)))
    return build.eth_finish()


def ethdrift(seed):
    build = builder("ethdrift", seed)
    build.link(0)
    build.enable_ports()
    for port in range(c.PORTS):
        for number in range(6):
            output = 6 * port + number
            build.da(6 * port + number, mac(0x0300 + output), [output])
    start = build.ports_ready()
    third = 60000
    build.phy(0, ppm=[(0, 100), (start + third, -100), (start + 2 * third, 37.5)])
    build.phy(1, ppm=[(0, -100), (start + third // 2, 100), (start + 2 * third, -20)])
    for port in range(c.PORTS):
        addresses = [mac(0x0300 + 6 * port + number) for number in range(6)]
        build.line_rate(port, start + 100 * port, start + 3 * third, [64, 65, 127, 256, 600], addresses,
                        ptp_every=9)
    port = c.port_counter
    build.read_counters(ports=(), extra=[port(number, k) for number in range(c.PORTS)
                                         for k in (c.C_PORT_RX_GOOD, c.C_PORT_RX_FCS, c.C_PORT_RX_FULL)])
    return build.eth_finish()


def ethrate(seed):
    build = builder("ethrate", seed)
    build.link(0)
    build.phy(0)
    build.phy(1)
    build.enable_ports()
    for port in range(c.PORTS):
        for number in range(6):
            output = 6 * port + number
            build.da(6 * port + number, mac(0x0400 + output), [output])
    start = build.ports_ready()

    # The receive FIFO must stay near empty through a long run of 64-byte frames
    for port in range(c.PORTS):
        addresses = [mac(0x0400 + 6 * port + number) for number in range(6)]
        build.line_rate(port, start, start + 120000, [64], addresses)
        build.line_rate(port, start + 120000, start + 180000, [64, 128, 256, 512], addresses, ptp_every=11)
    build.host_time = max(build.host_time, start + 50000)
    for port in range(c.PORTS):
        build.read(c.eth_register(port, c.ETH_STATUS), 0, mask=RX_FILL_LIMIT_MASK)
    build.host_time = max(build.host_time, start + 90000)
    for port in range(c.PORTS):
        build.read(c.eth_register(port, c.ETH_STATUS), 0, mask=RX_FILL_LIMIT_MASK)
    port = c.port_counter
    build.read_counters(ports=(), extra=[port(number, k) for number in range(c.PORTS)
                                         for k in (c.C_PORT_RX_GOOD, c.C_PORT_RX_FULL, c.C_PORT_NO_QUEUE)]
                        + [c.out_counter(0, c.C_OUT_CF_DROPPED), c.out_counter(6, c.C_OUT_CF_DROPPED)])
    return build.eth_finish()


def inject_value(target, unit, bit, double=False, header=False):
    return (1 << 31) | (target << 16) | (unit << 12) | (int(header) << 8) | (int(double) << 7) | bit


def ethram(seed):
    build = builder("ethram", seed)
    for link in range(c.LINKS):
        build.link(link)
    build.phy(0)
    build.phy(1)
    build.flood(0, range(c.OUTPUTS))
    build.flood(1, [6])
    build.da(0, mac(0x0500), [0])
    build.da(1, mac(0x0501), [1])
    for link in range(1, c.LINKS, 2):
        build.link_port(link, 1)
    build.enable_ports()
    start = build.configured()
    build.host_time = max(build.host_time, start)

    # Each INJECT write lands while its buffer is idle, and the frame it is
    # meant for follows at once and is written before the next write lands.
    def armed(target, unit, bit, **flags):
        when = build.write(c.REG_INJECT, inject_value(target, unit, bit, **flags), block=False)
        return when + c.INJECT_LATE_NS + RX_INJECT_SETTLE_NS

    # Receive FIFOs: a data bit that makes the DA a multicast, a parity bit,
    # a header word and a double bit in one byte
    for port, bit, flags in ((0, 0, {}), (1, 16, {}), (0, 4, {"header": True}), (1, 4, {"double": True})):
        build.eth(port, armed(c.INJECT_RX_FIFO, port, bit, **flags), 300, da=mac(0x0500 + port))

    # Control-frame queues: one broadcast frame reaches all twelve, the armed one takes the error
    for output in range(c.OUTPUTS):
        bit, flags = (output + 1) % 16, {}
        if output in (4, 9):
            bit = 16 + output % 2
        if output == 7:
            flags = {"header": True}
        build.eth(0, armed(c.INJECT_QUEUE, output, bit, **flags), 150, da=BROADCAST)

    # Reassembly buffers
    for link in range(c.LINKS):
        bit, flags = (3 * link + 2) % 16, {}
        if link in (2, 10):
            bit = 17
        if link == 5:
            flags = {"header": True}
        build.control(link, armed(c.INJECT_REASM, link, bit, **flags), 120, sizes=(36,))

    # Transmit FIFOs: data bit, parity bit, header and a pair across both bytes
    for port, bit, flags, link in ((0, 9, {}, 0), (1, 17, {}, 1), (0, 2, {"header": True}, 2),
                                   (1, 7, {"double": True}, 3)):
        build.control(link, armed(c.INJECT_TX_FIFO, port, bit, **flags), 200, sizes=(36,), ptp=1,
                      correction=0x100)

    # Clean traffic after the errors
    time_ns = max(build.host_time, build.eth_last) + 5000
    for port in range(c.PORTS):
        build.eth(port, time_ns, 128, da=mac(0x0500 + port))
    for link in (0, 1):
        build.control(link, time_ns, 128)
    counter = c.port_counter
    build.read_counters(ports=(), extra=(
        counter(0, c.C_PORT_FWD_FCS), counter(0, c.C_PORT_RX_FLUSH), counter(0, c.C_PORT_RX_PARITY),
        counter(1, c.C_PORT_RX_PARITY), counter(1, c.C_PORT_NO_DEST), counter(0, c.C_PORT_TX_ER),
        counter(0, c.C_PORT_TX_FLUSH), counter(1, c.C_PORT_TX_PARITY), c.out_counter(3, c.C_OUT_CF_ABORTED),
        c.out_counter(4, c.C_OUT_CF_SENT), c.out_counter(7, c.C_OUT_CF_FLUSH), c.lctl_counter(0, c.C_LCTL_COPY_FCS),
        c.lctl_counter(2, c.C_LCTL_PARITY), c.lctl_counter(5, c.C_LCTL_FLUSH), c.lctl_counter(1, c.C_LCTL_GOOD),
        c.lctl_counter(3, c.C_LCTL_QUEUE_PARITY), c.lctl_counter(4, c.C_LCTL_QUEUE_PARITY),
        c.lctl_counter(7, c.C_LCTL_QUEUE_PARITY)))
    return build.eth_finish()


def ethaddr(seed):
    """Receive FIFO injections into DA bytes 0 and 1, every bit on both ports.

    The flood masks are empty, so a damaged I/G bit and every damaged data
    bit leave an address with no destination, and bits 16 and 17 are parity
    bits on an intact address. Each frame must count as a parity error
    (port counters 13 and 11) and never as a frame without a destination.
    """
    build = builder("ethaddr", seed)
    build.phy(0)
    build.phy(1)
    station = {0: mac(0x0600), 1: mac(0x0601)}
    build.da(0, station[0], [0])
    build.da(1, station[1], [6])
    build.enable_ports()
    build.host_time = max(build.host_time, build.ports_ready())

    # The next word the receive FIFO stores is the frame's first data word
    for bit in range(18):
        for port in range(c.PORTS):
            when = build.write(c.REG_INJECT, inject_value(c.INJECT_RX_FIFO, port, bit), block=False)
            build.eth(port, when + c.INJECT_LATE_NS + RX_INJECT_SETTLE_NS, build.random.randrange(64, 365),
                      da=station[port])

    # Clean frames after the errors
    time_ns = max(build.host_time, build.eth_last) + 5000
    for port in range(c.PORTS):
        build.eth(port, time_ns, build.random.randrange(64, 365), da=station[port])
    build.read_counters(port_counters=(c.C_PORT_RX_GOOD, c.C_PORT_NO_DEST, c.C_PORT_NO_QUEUE, c.C_PORT_FWD_FCS,
                                       c.C_PORT_RX_PARITY, c.C_PORT_FORWARDED))
    return build.eth_finish()


def ethload(seed):
    build = builder("ethload", seed)
    for link in range(c.LINKS):
        build.link(link)
    build.phy(0, ppm=[(0, 60)])
    build.phy(1, ppm=[(0, -60)])
    for output in range(c.OUTPUTS):
        build.route(crossing(output), path_of(crossing(output)), [output])
    for output in range(c.OUTPUTS):
        build.output(output, crossing(output))
    for output in range(c.OUTPUTS):
        build.da(output, mac(0x0600 + output), [output])
    build.flood(0, range(c.OUTPUTS))
    build.flood(1, range(0, c.OUTPUTS, 2))
    for link in range(1, c.LINKS, 2):
        build.link_port(link, 1)
    build.enable_ports()
    start = build.configured()
    duration = 2000000
    for link in range(c.LINKS):
        build.stream(link, start + 53 * link, start + duration, path_of(link), [256, 512, 1024, 1536, 2048],
                     load=0.9)

    # Both ports at line rate, mostly to the outputs of their own side, some broadcast
    sizes = [64, 64, 128, 256, 512, 1024, 1518, 1522]
    for port in range(c.PORTS):
        addresses = [mac(0x0600 + 6 * port + number) for number in range(6)] * 3 + [BROADCAST]
        build.random.shuffle(addresses)
        build.line_rate(port, start + 500 * port, start + duration, sizes, addresses, ptp_every=8)

    # Timing and other control frames from every link partner in its IQ gaps
    for link in range(c.LINKS):
        time_ns = start + 997 * link
        number = 0
        while time_ns < start + duration - 50000:
            fields = {"ptp": number % 4, "correction": number} if number % 3 == 0 else {}
            time_ns = build.control(link, time_ns, build.random.choice([64, 128, 300, 700]), sizes=(36, 24),
                                    **fields) + build.random.randrange(5000, 40000)
            number += 1
    port = c.port_counter
    build.read_counters(ports=(), extra=[port(number, k) for number in range(c.PORTS)
                                         for k in (c.C_PORT_RX_GOOD, c.C_PORT_RX_FULL, c.C_PORT_NO_QUEUE,
                                                   c.C_PORT_FORWARDED, c.C_PORT_TX_SENT)]
                        + [c.out_counter(output, c.C_OUT_CF_DROPPED) for output in (0, 5, 6, 11)]
                        + [c.lctl_counter(link, c.C_LCTL_NO_ROOM) for link in (0, 1)])
    return build.eth_finish()


def resets20(seed, cycles=20):
    """Every reset the specification allows, twenty times each, under load."""
    from .gen import ALIGN_NS, CONFIG_START_NS, RELINK_GAP_NS, RESET_SETTLE_NS
    build = builder("resets20" if cycles == 20 else "resets%d" % cycles, seed)
    for link in range(c.LINKS):
        build.link(link)
    build.phy(0, ppm=[(0, 80)])
    build.phy(1, ppm=[(0, -80)])
    phase = RELINK_GAP_NS + 20000
    cycle = ALIGN_NS + 20000 + 2 * phase + 30000
    sizes = [64, 128, 512, 1024, 1518]
    for index in range(cycles):
        base = index * cycle
        if index:
            build.event(base, "reset_core")

        # Configuration after every core reset
        build.host_time = base + (CONFIG_START_NS if index == 0 else RESET_SETTLE_NS)
        for output in range(c.OUTPUTS):
            build.route(crossing(output), path_of(crossing(output)), [output])
        for output in range(c.OUTPUTS):
            build.output(output, crossing(output))
        build.da(0, mac(0x0701), [1, 7])
        build.da(1, mac(0x0702), [4, 10])
        build.link_port(9, 1)
        build.enable_ports()
        aligned = base + ALIGN_NS
        if build.ports_ready() > aligned:
            raise ValueError("resets20: configuration does not land before the links align")

        # Side left with a right relink, then side right with a left relink,
        # each with a receive reset of one port
        left_event = aligned + 20000
        right_event = left_event + phase
        stop = right_event + phase
        right_link = 6 + index % 6
        left_link = index % 6
        build.event(left_event, "reset_side", side="left")
        build.event(left_event, "relink", link=right_link)
        build.event(right_event, "reset_side", side="right")
        build.event(right_event, "relink", link=left_link)
        quiet = {link: [] for link in range(c.LINKS)}
        for link in range(c.LINKS):
            if link < 6 or link == right_link:
                quiet[link].append((left_event, left_event + RELINK_GAP_NS))
            if link >= 6 or link == left_link:
                quiet[link].append((right_event, right_event + RELINK_GAP_NS))
        build.host_time = left_event - 2000
        build.write(c.eth_register(0, c.ETH_CTRL), c.ETH_CTRL_ENABLE | c.ETH_CTRL_RX_RESET, block=False)
        build.host_time = right_event - 2000
        build.write(c.eth_register(1, c.ETH_CTRL), c.ETH_CTRL_ENABLE | c.ETH_CTRL_RX_RESET, block=False)

        # IQ at 90 % on every link outside its quiet windows
        for link in range(c.LINKS):
            edges = [aligned]
            for low, high in sorted(quiet[link]):
                edges += [low - 3000, high]
            edges.append(stop - 5000)
            for begin, end in zip(edges[0::2], edges[1::2]):
                if end > begin:
                    build.link_free[link] = max(build.link_free[link], begin)
                    build.stream(link, begin + 41 * link, end, path_of(link), [256, 512, 1024, 2048], load=0.9)

        # Both ports at line rate, control frames from links 3 and 9
        for port in range(c.PORTS):
            build.port_free[port] = max(build.port_free[port], aligned)
            build.line_rate(port, aligned + 300 * port, stop - 40000, sizes,
                            [mac(0x0701 + port)], ptp_every=7)
        for link in (3, 9):
            time_ns = aligned + 5000
            while time_ns < stop - 60000:
                if not any(low - 3000 <= time_ns <= high for low, high in quiet[link]):
                    build.control(link, time_ns, build.random.choice([64, 200, 600]), sizes=(36, 30),
                                  ptp=link % 4, correction=time_ns)
                time_ns += 30000

    # Counters once the last cycle has drained
    port = c.port_counter
    build.read_counters(ports=(), extra=[port(number, k) for number in range(c.PORTS)
                                         for k in (c.C_PORT_RX_GOOD, c.C_PORT_RX_FCS, c.C_PORT_RX_FULL,
                                                   c.C_PORT_FORWARDED, c.C_PORT_TX_SENT)]
                        + [c.out_counter(output, c.C_OUT_CF_DROPPED) for output in (1, 4, 7, 10)])
    return build.eth_finish()


def resets2(seed):
    return resets20(seed, cycles=2)


def domains(seed):
    """Each domain reset alone in mid-traffic, and a transfer in the first cycle after each."""
    from .eth import LINK_DRAIN_NS
    from .gen import ALIGN_NS, CONFIG_START_NS, REG_SCRATCH
    build = builder("domains", seed)
    iq_links = (1, 7)
    senders = {0: (0, 2), 1: (6, 8)}        # port: (link of the long frame, link of the short ones)
    for link in iq_links + senders[0] + senders[1]:
        build.link(link)
    build.phy(0)
    build.phy(1)
    # SYNC starts after the period write has landed, so every edge meets
    # the programmed period and the error count stays 0
    period = 20000
    build.sync(period, first_ns=40000)
    build.write(c.REG_SYNC_PERIOD, period, block=False)

    def configure():
        for link in iq_links:
            build.route(link, path_of(link), [crossing(link)])
            build.output(crossing(link), link)
        build.da(0, mac(0x0803), [3])
        build.da(1, mac(0x0809), [9])
        for port, links in senders.items():
            for link in links:
                build.link_port(link, port)
        build.enable_ports()

    configure()
    build.arm()
    build.write(REG_SCRATCH, 0x5A5A0001, block=False)
    start = build.configured()

    # Two mac_tx_clk resets, one inside the 1 us SYNC pulse and one while
    # SYNC is low. Each lands in the middle of a 1,500-byte frame on both
    # ports, with a shorter frame committed behind it.
    first_edge = build.next_edge(start + 60000)
    resets = [first_edge + SYNC_HIGH_NS // 2, first_edge + 3 * period + period // 2]
    for reset in resets:
        origin = reset - 53000
        for port, (long_link, short_link) in senders.items():
            build.control(long_link, origin + 500 * port, 1500, sizes=(36,))
            build.control(short_link, origin + 500 * port, 100, sizes=(36,))
            build.control(short_link, origin + 33000 + 500 * port, 300, sizes=(36,))
            build.control(short_link, origin + 60000 + 500 * port, 200, sizes=(36,))
        build.host_time = reset - (c.APPLY_EARLY_NS + c.APPLY_LATE_NS) // 2
        build.write(c.REG_CTRL, c.CTRL_MAC_RESET, block=False)

    # Frames from both PHYs across the resets, and a receive reset of each
    # port with a frame that starts in the first RXC cycle after it
    traffic_end = resets[-1] + 20000
    receive_resets = [resets[0] + 25000, resets[0] + 45000]
    for port in range(c.PORTS):
        time_ns = resets[0] - 50000 + 700 * port
        quiet = receive_resets[port] - 4000
        while time_ns < traffic_end:
            if quiet <= time_ns < receive_resets[port] + 16000:
                time_ns = receive_resets[port] + 16000
                continue
            build.eth(port, time_ns, build.random.choice([64, 200, 300]), da=mac(0x0803 + 6 * port),
                      ptp=1, correction=time_ns)
            time_ns += 6000
        build.host_time = receive_resets[port]
        build.write(c.eth_register(port, c.ETH_CTRL), c.ETH_CTRL_ENABLE | c.ETH_CTRL_RX_RESET, block=False)
        build.eth(port, receive_resets[port] + c.APPLY_EARLY_NS - 1000, 128, da=mac(0x0803 + 6 * port),
                  after_reset=True)

    # Counters and SYNC once the Ethernet traffic has drained. A false SYNC
    # edge at either reset would add an edge and a sync error. The edge
    # count is read midway between edges.
    port = c.port_counter
    build.read_counters(ports=(), extra=(port(0, c.C_PORT_TX_SENT), port(1, c.C_PORT_TX_SENT),
                                         port(0, c.C_PORT_RX_GOOD), port(1, c.C_PORT_RX_GOOD)))
    build.read(c.REG_COUNTER_BASE + c.global_counter(c.C_SYNC_ERROR), 0)
    landing = SYNC_READ_LANDING_NS
    while (build.host_time + landing - build.stimulus.sync.first_ns) % period != period // 2:
        build.host_time += 1
    edges = (build.host_time + landing - build.stimulus.sync.first_ns) // period + 1
    build.read(c.REG_COUNTER_BASE + c.global_counter(c.C_SYNC_EDGE), edges)
    # The lock loss comes once every control frame is judged
    pll_loss = max(build.host_time + 5000, build.eth_last + LINK_DRAIN_NS + 10000)

    # IQ on two paths up to the PLL lock loss
    for link in iq_links:
        build.stream(link, start + 31 * link, pll_loss + 3000, path_of(link), [64, 128, 256], load=0.6)

    # PLL lock loss in mid-traffic; the first access after it is a write in
    # the first reg_clk cycle, read back, and the links realign
    build.event(pll_loss, "pll_loss", duration_ns=PLL_STOP_NS)
    build.host_time = pll_loss + 100
    build.write(REG_SCRATCH, 0x5A5A0002, block=False)
    build.stimulus.host[-1].after_reset = True
    build.host_time = pll_loss + PLL_RELOCK_NS + c.SPI_WRITE_NS + 1000
    build.read(REG_SCRATCH, 0x5A5A0002)
    build.read(c.out_register(crossing(iq_links[0]), c.OUT_CTRL), 0)
    build.read(c.eth_register(0, c.ETH_CTRL), 0)
    build.read(c.REG_SYNC_PERIOD, c.SYNC_PERIOD_RESET)
    build.read(c.REG_TB_OFFSET_LO, 0)
    configure()
    resume = pll_loss + ALIGN_NS
    for link in iq_links:
        build.link_free[link] = max(build.link_free[link], resume)
        build.stream(link, resume + 31 * link, resume + 30000, path_of(link), [64, 128, 256], load=0.6)

    # RESET_N, and a read in the first reg_clk cycle after it
    core_reset = resume + 45000
    build.event(core_reset, "reset_core")
    build.host_time = core_reset + 100
    build.read(REG_SCRATCH, 0)
    build.stimulus.host[-1].after_reset = True
    build.host_time = core_reset + CONFIG_START_NS
    build.read(c.REG_ID, c.ID_VALUE)
    stimulus = build.finish(c.OUT_LATENCY_RESET)
    stimulus.end_ns = max(stimulus.end_ns, build.host_time + 2000)
    return stimulus


def senders_setup(build, senders):
    for links in senders.values():
        for link in links:
            build.link(link)
    build.phy(0)
    build.phy(1)
    for port, links in senders.items():
        for link in links:
            build.link_port(link, port)
    build.enable_ports()
    return build.configured()


def ethshort(seed):
    """Control frames under 64 bytes from links, each followed by a good one."""
    build = builder("ethshort", seed)
    senders = {0: (0, 3), 1: (6, 9)}
    start = senders_setup(build, senders)

    # Every built length from 5 to 63 bytes
    time_ns = start + 2000
    for length in range(5, 64):
        for port, links in senders.items():
            link = links[length % 2]
            build.control(link, time_ns, length, sizes=(36, 20))
            build.control(link, time_ns, 64 + length % 7, sizes=(36,))

    # A lone fragment of no to four bytes, the first bytes of a 5-byte frame
    for count in range(5):
        for port, links in senders.items():
            link = links[count % 2]
            ident = build.control_id
            build.control_id += 1
            build.stimulus.control[ident] = ControlFrame(ident=ident, length=5, seed=build.eth_seed)
            build.eth_seed += 1
            slot = build.grid(link, max(time_ns, build.fragment_free.get(link, 0)))
            build.stimulus.fragments.append(FragmentSpec(link=link, time_ns=slot, ident=ident, offset=0,
                                                         count=count, start="first", end="last"))
            build.fragment_free[link] = slot + c.SYMBOL_NS * (count + 3) + 1
            build.control(link, build.fragment_free[link], 64, sizes=(36,))

    links = senders[0] + senders[1]
    build.read_counters(ports=(0, 1), port_counters=(c.C_PORT_TX_SENT, c.C_PORT_TX_BYTES), links=links,
                        link_counters=(c.C_LCTL_GOOD, c.C_LCTL_FCS, c.C_LCTL_LENGTH, c.C_LCTL_ABORTED))
    return build.eth_finish()


def ethcut(seed, name="ethcut", resets=32, senders=None):
    """CTRL.mac_reset at random points of the transmit frames of both ports."""
    build = builder(name, seed)
    senders = senders or {0: (0, 2), 1: (6, 8)}
    start = senders_setup(build, senders)

    # Two links keep a port busy for most of each burst, and three feed it
    # faster than it sends. The landing spread of a write is longer than a
    # frame, so the resets meet every byte position at random, preamble
    # bytes among them.
    time_ns = start + 5000
    for number in range(resets):
        for port, links in senders.items():
            for link in links:
                for _ in range(6):
                    build.control(link, time_ns, build.random.choice([64, 72, 90, 120]), sizes=(36,))
        landing = time_ns + 6000 + build.random.randrange(2000)
        build.host_time = max(build.host_time, landing - (c.APPLY_EARLY_NS + c.APPLY_LATE_NS) // 2)
        build.write(c.REG_CTRL, c.CTRL_MAC_RESET, block=False)
        time_ns = max(build.fragment_free.values()) + 4000

    links = senders[0] + senders[1]
    build.read_counters(ports=(0, 1), port_counters=(c.C_PORT_TX_SENT, c.C_PORT_TX_BYTES), links=links,
                        link_counters=(c.C_LCTL_GOOD,))
    return build.eth_finish()


def ethcutsat(seed):
    return ethcut(seed, "ethcutsat", resets=24, senders={0: (0, 2, 4), 1: (6, 8, 10)})


SCENARIOS = {"ethbasic": ethbasic, "ethshort": ethshort, "ethcut": ethcut, "ethcutsat": ethcutsat, "ethptp": ethptp, "ethdrift": ethdrift, "ethrate": ethrate, "ethram": ethram, "ethaddr": ethaddr,
             "ethload": ethload, "resets20": resets20, "resets2": resets2, "domains": domains}
DESCRIPTIONS = {
    "ethbasic": "both ports, minimum gap, FCS, RX_ER, runt, oversize, unknown DA, broadcast, link control frames",
    "ethptp": "1588 event and general messages both ways, tagged and not, line and code errors from a link",
    "ethdrift": "both RXC drifting and stepping between -100 and +100 ppm at line rate",
    "ethrate": "both ports at line rate into free links, 64-byte frames first",
    "ethram": "single, parity, double and header injections into every control-frame buffer",
    "ethaddr": "receive FIFO injections into every bit of DA bytes 0 and 1 on both ports",
    "ethload": "90 % IQ on every link, both ports at line rate, control frames from every partner, 2 ms",
    "resets20": "twenty of each reset: core, side left and right, relinks, port receive, under full load",
    "resets2": "two cycles of resets20",
    "ethshort": "control frames of 0 to 63 bytes from links, dropped and counted at reassembly",
    "ethcut": "32 mac_tx_clk resets landing at random in the transmit frames of both ports, two links each",
    "ethcutsat": "24 mac_tx_clk resets while three links each feed both ports faster than they send",
    "domains": "mac_tx_clk resets and port receive resets in mid-traffic, PLL lock loss, first access after each",
}
