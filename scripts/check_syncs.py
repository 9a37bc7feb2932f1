#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_syncs.py  Logic in front of every clock-crossing endpoint
# ----------------------------------------------------------------------------
"""usage: check_syncs.py PACKED_JSON [--all]

PACKED_JSON is nextpnr's --write output of a --pack-only run (a routed design
serves as well). Exit 0 when every crossing endpoint matches a row and meets
it and every row is found, 1 on a synchronizer fed through logic, an unlisted
endpoint, a row not found or an endpoint that the crossing table does not
take, 2 when the netlist cannot be read or holds something without a model.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_crossings as crossings  # noqa: E402
from check_crossings import CannotRun  # noqa: E402

# ============================================================================
# Synchronizer table
# ============================================================================

# Every endpoint input reached from another clock, a pin, the PLL lock, a
# DELAYF flag or a reset assertion, through combinational cells only, must
# match a row, and every row must match at least one. The numbers are those of
# the crossing table (doc/clocks.rst, section 4), and every item that a row
# takes must also be taken by a row of that number in check_crossings.ROWS.
#
#   kind      "direct" when the endpoint must be driven by the launching cell
#             itself (flip-flop, pad, PLL LOCK, DELAYF CFLAG, I/O or block RAM
#             register) with no LUT between, which every synchronizer's first
#             flop needs; "held" or "timed" when logic is allowed, for the
#             reason given in what
#   source    for a held row, pattern that every launching cell of each item
#             must contain (the held register), otherwise None
#   launch, capture, endpoint and pins as in check_crossings.ROWS
Row = collections.namedtuple("Row", "number kind launch capture endpoint pins source what")

DATA = {"data", "enable", "lsr"}
RXC = r"rgmii[01]_rxc$"
ETH = r"\.eth_g\[\d\]\."
STROBE = r"\.stats\.group\[\d+\]\.side\[\d\]\.slot\[\d+\]\.counter\.strobe"

ROWS = [
    Row(1,  "timed",  r"sclk_(left|right)$", r"core_clk$", r"\.link_rx_g\[\d+\]\.rx\.", DATA, None,
        "mid-edge symbol handoff, timed between E1 and the next core_clk edge"),
    Row(2,  "timed",  r"core_clk$", r"sclk_(left|right)$", r"\.link_rx_g\[\d+\]\.rx\.gear\.|\.out_g\[\d+\]\.tx\.", DATA, None,
        "mid-edge link control and transmit handoff, timed between E0 and E1"),
    Row(3,  "direct", r"sclk_(left|right)$", r"core_clk$", r"^clocks\.", DATA, None,
        "phase detector status, first of two flops"),
    Row(3,  "timed",  r"assert clocks\.bringup_(left|right)\.detect_clear .*", r"core_clk$",
        r"^clocks\.bringup_(left|right)\.status_hold", {"lsr"}, None,
        "status cleared by the detector reset assertion"),
    Row(4,  "direct", r"core_clk$", r"sclk_(left|right)$", r"^clocks\.bringup_(left|right)\.", {"async"}, None,
        "side_hold and detect_clear into their asynchronous reset flops"),
    Row(4,  "timed",  r"assert clocks\.bringup_(left|right)\.(side_hold|detect_clear) .*", r"sclk_(left|right)$", r"",
        DATA | {"async"}, None, "side_hold and detect_clear assertion, the side's whole sclk logic enters reset"),
    Row(5,  "direct", r"core_clk$", r"edge clock$", r"^clocks\.(eclk_sync|divider)_(left|right)$", {"clock control"}, None,
        "ECLKSYNCB STOP, CLKDIVF RST and ALIGNWD from sequencer flops"),
    Row(6,  "timed",  r"core_clk$", r"mac_tx_clk falling$", r"\.timebase\.toggle_fall", {"data"}, None,
        "time-base core toggle, 4 ns less 1 ns to the falling mac_tx_clk edge"),
    Row(7,  "timed",  r"mac_tx_clk$", r"core_clk$", r"\.timebase\.window_core", {"data"}, None,
        "SYNC sample window, reloaded on the midway mac_tx_clk edge"),
    Row(8,  "direct", r"pin sync_in$", r"mac_tx_clk$", r"^sync_in\$tr_io\$IOL$", {"data"}, None,
        "SYNC pad into its IDDRX1F"),
    Row(9,  "direct", r"reg_clk$", r"core_clk$", r"\.bridge\.request_sync", {"data"}, None,
        "register request level, first of two flops"),
    Row(9,  "direct", r"reg_clk$", r"core_clk$", r"\.bridge\.bus_", DATA, None,
        "address and data, held while the request level is up"),
    Row(10, "direct", r"core_clk$", r"reg_clk$", r"\.bridge\.acknowledge_sync", {"data"}, None,
        "acknowledge level, first of two flops"),
    Row(10, "direct", r"core_clk$", r"reg_clk$", r"\.bridge\.host_rdata", DATA, None,
        "read data, held while the acknowledge level is up"),
    Row(11, "direct", r"core_clk$", r"reg_clk$", r"\.bridge\.core_rst_sync", {"data"}, None,
        "core_rst seen by the register bridge, first of two flops"),
    Row(12, "direct", r"pin spi_(sck|cs_n|mosi)$", r"reg_clk$", r"\.spi\.", {"data"}, None,
        "SPI pins, first of two flops"),
    Row(13, "timed",  r"pin spi_cs_n$", r"pad$", r"^spi_miso\$tr_io$", {"pad"}, None,
        "CS_N gates the MISO enable, 20 ns pad to pad"),
    Row(14, "direct", r"pll_lock$", r"core_clk$", r"\.regs\.pll_lock_meta|^led_TRELLIS_FF_Q", {"data"}, None,
        "pll_lock for led[0], a flop of its own with the asynchronous clear of the lock"),
    Row(15, "timed",  r"pin reset_n$|pll_lock$", r"core_clk$|mac_tx_clk$|reg_clk$", r"", {"async"}, None,
        "reset_n and pll_lock combined into one asynchronous reset, which only asserts asynchronously"),
    Row(15, "timed",  r"assert core_rst_set .*", r"core_clk$|mac_tx_clk$|reg_clk$|" + RXC, r"", DATA | {"async"}, None,
        "reset assertion through the reset flops, the whole domain enters reset"),
    Row(15, "timed",  r"assert core_rst_set reg_clk$", r"pad$", r"^spi_miso\$tr_io$", {"pad"}, None,
        "reset assertion to the MISO enable"),
    Row(15, "timed",  r"assert clocks\.pll_lock\S* core_clk$", r"pad$",
        r"^(led\[\d\]|irq_n|rgmii[01]_phy_reset_n)\$tr_io$", {"pad"}, None,
        "lock loss to the status and PHY reset pins, cleared through their flops"),
    Row(16, "direct", r"pin link_rx\[\d+\]$", r"eclk_(left|right)$", r"^link_rx\[\d+\]\$tr_io\$IOL$", {"data"}, None,
        "link pads into IDDRX2F behind DELAYF"),
    Row(17, "direct", RXC, r"core_clk$", ETH + r"rx\.fifo\.crossing\.(commit_post_meta|release_take_meta)", DATA, None,
        "receive FIFO commit toggle and release acknowledge, first of two flops"),
    Row(17, "direct", RXC, r"core_clk$", ETH + r"rx\.fifo\.crossing\.commit_capture", DATA, None,
        "receive FIFO commit pointer, held until its toggle is seen"),
    Row(18, "direct", r"core_clk$", RXC, ETH + r"rx\.fifo\.crossing\.(release_post_meta|commit_take_meta)", DATA, None,
        "receive FIFO release toggle and commit acknowledge, first of two flops"),
    Row(18, "direct", r"core_clk$", RXC, ETH + r"rx\.fifo\.crossing\.release_capture", DATA, None,
        "receive FIFO release pointer, held until its toggle is seen"),
    Row(19, "direct", RXC, r"mac_tx_clk$", ETH + r"rx\.sfd_sample", {"data"}, None,
        "SFD flag toggle, first of two flops"),
    Row(20, "direct", r"mac_tx_clk$", RXC, ETH + r"rx\.(return_sample|rx_lost_sync)", DATA, None,
        "stamp toggle and RXC loss reset, first of two flops"),
    Row(20, "direct", r"mac_tx_clk$", RXC, ETH + r"rx\.returned_stamp", DATA, None,
        "ingress stamp, held until its toggle is seen"),
    Row(21, "direct", RXC, r"core_clk$", ETH + r"rx\.(good_sample|inj_sample|wr_reset_seen)", DATA, None,
        "good-frame and injection toggles and the write-side reset, first of two flops"),
    Row(21, "direct", RXC, r"core_clk$", ETH + r"rx\.bad_count\[\d\]\.counter\.gray_meta", DATA, None,
        "gray event counters, first of two flops per bit"),
    Row(21, "direct", RXC, r"core_clk$", ETH + r"rx\.bytes", DATA, None,
        "good-frame length, held while the toggle crosses"),
    Row(21, "held",   RXC, r"core_clk$", STROBE, {"data"}, ETH + r"rx\.good_ptp",
        "good PTP frame count, the frame kind held while the good-frame toggle crosses and taken on its edge"),
    Row(22, "direct", r"core_clk$", RXC,
        ETH + r"rx\.(enable_sync|fifo_reset_sync|rx_reset_sync|rx_hold_sync|inj_arm_sync)", DATA, None,
        "enable, port reset and injection arm, first of two flops"),
    Row(22, "held",   r"core_clk$", RXC, ETH + r"rx\.fifo\.(inj_pending|inj_done|ram)", DATA,
        ETH + r"rx\.fifo\.inj_(header|double)|\.regs\.inject_TRELLIS_FF",
        "injection bit, double and header, held while the arm crosses and used only while an injection is pending"),
    Row(23, "direct", RXC, r"mac_tx_clk$", ETH + r"rx\.rxc_sample", {"data"}, None,
        "RXC activity toggle, first of two flops"),
    Row(24, "direct", r"core_clk$", r"mac_tx_clk$",
        ETH + r"tx\.(enable_sync|fill_request_sync|full_rst_next|fifo\.crossing\.(commit_post_meta|release_take_meta))|"
        r"\.mac_reset_meta", DATA, None,
        "transmit enable, reset, fill request and FIFO commit toggle, first of two flops"),
    Row(24, "direct", r"core_clk$", r"mac_tx_clk$", ETH + r"tx\.fifo\.crossing\.commit_capture", DATA, None,
        "transmit FIFO commit pointer, held until its toggle is seen"),
    Row(25, "direct", r"mac_tx_clk$", r"core_clk$",
        ETH + r"tx\.(fill_ack_sync|sent_sample|fifo_count\[\d\]\.counter\.gray_meta|"
        r"fifo\.crossing\.(release_post_meta|commit_take_meta))|" + ETH + r"rx\.lost_sync", DATA, None,
        "fill acknowledge, sent-frame toggle, gray counters, FIFO release toggle and RXC loss flag, first of two flops"),
    Row(25, "direct", r"mac_tx_clk$", r"core_clk$", ETH + r"tx\.(bytes|fill|fifo\.crossing\.release_capture)", DATA, None,
        "sent-frame length, FIFO fill and release pointer, each held until its toggle is seen"),
    Row(25, "held",   r"mac_tx_clk$", r"core_clk$", STROBE, {"data"}, ETH + r"tx\.sent_(error|ptp)",
        "sent error and PTP frame counts, the frame kind held while the sent toggle crosses and taken on its edge"),
    Row(26, "timed",  r"core_clk$", r"mac_tx_clk$", r"\.timebase\.mac_time", DATA, None,
        "local count into mac_time on the midway edge, 8 ns less 1 ns"),
    Row(27, "direct", r"pll_lock$", r"core_clk$", r"\.regs\.pll_lock_meta", {"data"}, None,
        "pll_lock for STATUS, first of two flops"),
    Row(28, "direct", r"pin phase_pad_(left|right)$", r"eclk_(left|right)$", r"^phase_pad_(left|right)\$tr_io\$IOL$",
        {"data"}, None, "phase pad into its IDDRX2F, sampled on purpose"),
    Row(29, "direct", r"pin rgmii[01]_(rxd\[\d\]|rx_ctl)$", RXC, r"^rgmii[01]_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL$", {"data"},
        None, "RGMII receive pins into IDDRX1F"),
    Row(30, "direct", r"core_clk$", r"sclk_(left|right)$", r"^clocks\.bringup_(left|right)\.offset_meta", {"data"}, None,
        "PHASE offsets, first of two flops"),
    Row(31, "direct", r"delay flag .*", r"core_clk$", ETH + r"rx\.delay_flag_meta", {"data"}, None,
        "DELAYF CFLAG, first of two flops"),
    Row(32, "direct", r"core_clk$", RXC, r"^rgmii[01]_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL$", {"data"}, None,
        "RGMII DELAYF load, move and direction, held levels and one-cycle pulses from flops"),
]

# ============================================================================
# Cell model
# ============================================================================

# Each packed cell gives arcs (input, output, kind), launches (output, launch)
# and endpoints (input, capture). An arc is "logic" through a LUT, a carry or
# a LUT RAM read, "wire" through the LUT RAM write-port feed and "assert"
# through an asynchronous reset. Ports outside the model fail the check.

LUT = ("A", "B", "C", "D")
COMB_PORTS = {
    "LOGIC":      set(LUT) | {"F"},
    "CCU2":       set(LUT) | {"FCI", "F", "FCO"},
    "DPRAM":      set(LUT) | {"F", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"},
    "RAMW_BLOCK": set(),
}

# Slice C feeds the LUT RAM write address and data of slices A and B
RAMW_ARCS = {"A0": "WADO3", "B0": "WADO1", "C0": "WADO2", "D0": "WADO0",
             "A1": "WDO1", "B1": "WDO3", "C1": "WDO0", "D1": "WDO2"}

FF_INPUTS = ("DI", "M", "CE", "LSR")
IO_CLOCKED = ("CE", "LSR", "SLIP", "MOVE", "LOADN", "DIRECTION") + \
    tuple(f"TXDATA{index}" for index in range(7)) + ("TSDATA0", "TSDATA1")
IO_LAUNCHED = tuple(f"RXDATA{index}" for index in range(7))
IO_PORTS = {"CLK", "ECLK", "PADDI", "DI", "INDD", "CFLAG", "IOLDO", "IOLTO"} | set(IO_CLOCKED) | set(IO_LAUNCHED)
RAM_PORT = re.compile(r"(AD|DI|DO|CE|OCE|WE|CS|RST)([AB])(\d*)$")

# Ports that carry clocks, and the cells that only pass clocks on
CLOCK_INPUTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLKI", "ECLKI", "CLK0", "CLK1", "CLKFB"}
CLOCK_CELLS = {
    "DCCA":            ({"CLKI", "CLKO"}, ()),
    "TRELLIS_ECLKBUF": ({"ECLKI", "ECLKO"}, ()),
    "ECLKSYNCB":       ({"ECLKI", "ECLKO", "STOP"}, ("STOP",)),
    "CLKDIVF":         ({"CLKI", "CDIVX", "RST", "ALIGNWD"}, ("RST", "ALIGNWD")),
    "ECLKBRIDGECS":    ({"CLK0", "CLK1", "ECSOUT", "SEL"}, ("SEL",)),
}
PLL_PORTS = {"CLKI", "CLKFB", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK"}

Model = collections.namedtuple("Model", "arcs launches endpoints")


class Packed(crossings.Netlist):
    """Packed netlist with a structural model of every cell."""

    def __init__(self, path):
        super().__init__(path, stage="packed")
        self.path = path
        device = (self.settings.get("arch.type"), self.settings.get("arch.package"))
        if device != ("lfe5u_85f", "CABGA554"):
            raise CannotRun(f"{path} is not for the LFE5U-85F in CABGA554 (arch.type, arch.package {device})")
        self.models = {name: self.model(name) for name in self.cells}
        self.check_clock_nets()

    def live(self, name):
        return {port for port, bits in self.cells[name]["connections"].items() if bits and isinstance(bits[0], int)}

    def clock(self, name, port, inverted=False):
        clock = self.clock_of(name, port)
        if not clock:
            raise CannotRun(f"{name} has no clock on {port}")
        if clock not in crossings.PERIOD_NS:
            raise CannotRun(f"unknown clock {clock} on {name}.{port}")
        return clock + (" falling" if inverted else "")

    def constant(self, bit):
        driver = self.drivers.get(bit)
        return driver is not None and self.cells[driver[0]]["type"] == "TRELLIS_COMB" and \
            not self.live(driver[0]) & (set(LUT) | {"FCI"})

    def model(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell["parameters"]
        live = self.live(name)
        arcs, launches, endpoints = [], [], []

        def only(allowed):
            extra = live - set(allowed)
            if extra:
                raise CannotRun(f"no model for {', '.join(sorted(extra))} of {name} ({kind})")

        if kind not in crossings.MODELLED:
            raise CannotRun(f"no model for {name} of type {kind}")

        if kind == "TRELLIS_COMB":
            mode = parameters.get("MODE", "LOGIC")
            if mode not in COMB_PORTS:
                raise CannotRun(f"no model for {name} in mode {mode}")
            only(COMB_PORTS[mode])
            outputs = ("F", "FCO") if mode == "CCU2" else ("F",)
            inputs = LUT + ("FCI",) if mode == "CCU2" else LUT
            arcs += [(source, sink, "logic") for source in inputs for sink in outputs]
            if mode == "DPRAM":
                inverted = parameters.get("WCKMUX", "WCK") == "INV"
                launches.append(("F", self.clock(name, "WCK") + " lutram"))
                capture = self.clock(name, "WCK", inverted)
                endpoints += [(port, capture) for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]

        elif kind == "TRELLIS_RAMW":
            only(set(RAMW_ARCS) | set(RAMW_ARCS.values()))
            arcs += [(source, sink, "wire") for source, sink in RAMW_ARCS.items()]

        elif kind == "TRELLIS_FF":
            only(FF_INPUTS + ("CLK", "Q"))
            inverted = parameters.get("CLKMUX", "CLK") == "INV"
            launches.append(("Q", self.clock(name, "CLK", inverted)))
            endpoints += [(port, launches[0][1]) for port in FF_INPUTS]
            if parameters.get("SRMODE") == "ASYNC":
                arcs.append(("LSR", "Q", "assert"))

        elif kind == "TRELLIS_IO":
            only({"B", "I", "T", "O", "IOLDO", "IOLTO"})
            launches.append(("O", "pin " + name.replace("$tr_io", "")))
            endpoints += [("I", "pad"), ("T", "pad")]

        elif kind in ("IOLOGIC", "SIOLOGIC"):
            only(IO_PORTS)
            # DI and INDD carry the pad through DELAYF inside the cell, and the
            # pad data is checked at PADDI against the capture clock
            for port, other in (("DI", "INDD"), ("INDD", "DI")):
                bit = self.net_of(name, port)
                if bit is not None and self.net_of(name, other) != bit:
                    raise CannotRun(f"no model for {name}.{port} outside the cell's own DELAYF")
            clock = self.clock(name, "CLK") if "CLK" in live else None
            if clock:
                endpoints += [(port, clock) for port in IO_CLOCKED]
                launches += [(port, clock) for port in IO_LAUNCHED]
            elif live & (set(IO_CLOCKED) | set(IO_LAUNCHED)):
                raise CannotRun(f"{name} has clocked ports but no clock")
            if "PADDI" in live:
                if parameters.get("IDDRXN.MODE") == "IDDRX2":
                    endpoints.append(("PADDI", self.clock(name, "ECLK")))
                elif "RXDATA0" in live:
                    endpoints.append(("PADDI", clock))
            if "CFLAG" in live:
                launches.append(("CFLAG", f"delay flag {name}"))

        elif kind == "DP16KD":
            clocks = {}
            for side in "AB":
                if f"CLK{side}" in live:
                    clocks[side] = self.clock(name, f"CLK{side}", parameters.get(f"CLK{side}MUX", f"CLK{side}") == "INV")
            # A 36-bit block RAM is pseudo dual port, with every output and
            # the read address, enables, selects and output reset on B
            wide = int(str(parameters.get("DATA_WIDTH_A", "0")), 2) == 36
            for port in sorted(live - {"CLKA", "CLKB"}):
                match = RAM_PORT.match(port)
                if not match:
                    raise CannotRun(f"no model for {port} of {name} ({kind})")
                function, side, index = match.groups()
                if wide:
                    read = function in ("DO", "OCE") or side == "B" and (function in ("CE", "CS", "RST") or
                                                                         function == "AD" and int(index) >= 5)
                    side = "B" if read else "A"
                if side not in clocks:
                    raise CannotRun(f"{name}.{port} has no clock on CLK{side}")
                if function == "DO":
                    launches.append((port, clocks[side]))
                else:
                    endpoints.append((port, clocks[side]))

        elif kind == "EHXPLLL":
            for port in live - PLL_PORTS:
                if not self.constant(self.net_of(name, port)):
                    raise CannotRun(f"no model for {name}.{port} driven from logic")
            launches.append(("LOCK", "pll_lock"))

        else:
            ports, controls = CLOCK_CELLS[kind]
            only(ports)
            endpoints += [(port, "edge clock") for port in controls]

        live_endpoints = [(port, capture) for port, capture in endpoints if port in live]
        live_launches = [(port, launch) for port, launch in launches if port in live]
        live_arcs = [(source, sink, how) for source, sink, how in arcs if source in live and sink in live]
        return Model(live_arcs, live_launches, live_endpoints)

    def check_clock_nets(self):
        for bit in self.clock_nets:
            for name, port in self.users[bit]:
                if port not in CLOCK_INPUTS:
                    raise CannotRun(f"clock net {self.net_names.get(bit, bit)} also drives {name}.{port}, "
                                    "and a clock used as data has no model")

    # ---- Launches on every net ---------------------------------------------------

    def propagate(self):
        """Launches that reach every net through combinational cells: {bit: frozenset}."""
        launches = collections.defaultdict(frozenset)
        for name, model in self.models.items():
            for port, launch in model.launches:
                bit = self.net_of(name, port)
                launches[bit] = launches[bit] | {launch}

        through = {name: model.arcs for name, model in self.models.items() if model.arcs}
        feeders, followers = {}, collections.defaultdict(list)
        ready = collections.deque()
        for name, arcs in through.items():
            feeding = set()
            for source, _, _ in arcs:
                driver = self.drivers.get(self.net_of(name, source))
                if driver and driver[0] == name:
                    raise CannotRun(f"combinational loop through {name} alone")
                if driver and driver[0] in through:
                    feeding.add(driver[0])
            feeders[name] = len(feeding)
            for driver in feeding:
                followers[driver].append(name)
            if not feeding:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for follower in followers[name]:
                feeders[follower] -= 1
                if feeders[follower] == 0:
                    ready.append(follower)
        if len(order) != len(through):
            looped = sorted(name for name, count in feeders.items() if count)[:3]
            raise CannotRun(f"combinational loop through {len(through) - len(order)} cells, e.g. {', '.join(looped)}")

        for name in order:
            for source, sink, how in through[name]:
                bit, out = self.net_of(name, source), self.net_of(name, sink)
                if bit in self.clock_nets or not launches.get(bit):
                    continue
                if how == "assert":
                    added = {self.assertion(name)}
                else:
                    added = launches[bit]
                if not added <= launches[out]:
                    launches[out] = launches[out] | added
        self.launches = launches

    def assertion(self, name):
        lsr = self.net_of(name, "LSR")
        return f"assert {self.net_names.get(lsr, str(lsr))} {self.clock_of(name, 'CLK')}"

    # ---- Drivers and cones -------------------------------------------------------

    def driver(self, bit):
        """Cell and port behind a net, through the LUT RAM write-port feed."""
        while True:
            driver = self.drivers.get(bit)
            if driver is None or self.cells[driver[0]]["type"] != "TRELLIS_RAMW":
                return driver
            source = next(source for source, sink in RAMW_ARCS.items() if sink == driver[1])
            bit = self.net_of(driver[0], source)

    def launches_at(self, name, port):
        model = self.models[name]
        found = {launch for out, launch in model.launches if out == port}
        if any(how == "assert" and sink == port for _, sink, how in model.arcs):
            found.add(self.assertion(name))
        return found

    def cone(self, bit, launch):
        """Launching cells and logic cells between them and a net, for one launch."""
        sources, logic, seen = set(), set(), set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen or bit is None:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            name, port = driver
            if launch in self.launches_at(name, port):
                sources.add(name)
                continue
            for source, sink, how in self.models[name].arcs:
                if sink == port and how != "assert" and launch in self.launches.get(self.net_of(name, source), ()):
                    stack.append(self.net_of(name, source))
                    if how == "logic":
                        logic.add(name)
        return sources, logic


# ============================================================================
# Check
# ============================================================================

Item = collections.namedtuple("Item", "endpoint pin pin_class capture launch direct first bit")


def bare(clock):
    return clock.replace(" falling", "").replace(" lutram", "")


def crossing_items(design):
    """Every endpoint input reached from another clock, a pin or a reset assertion."""
    design.propagate()
    items = []
    for name in sorted(design.cells):
        for port, capture in design.models[name].endpoints:
            bit = design.net_of(name, port)
            if bit in design.clock_nets or not design.launches.get(bit):
                continue
            pin_class = {"pad": "pad", "edge clock": "clock control"}.get(capture) or design.pin_class(name, port)
            driver = design.driver(bit)
            for launch in sorted(design.launches[bit]):
                if bare(launch) == bare(capture) and pin_class != "async":
                    continue
                if pin_class == "pad" and bare(launch) in crossings.PERIOD_NS:
                    continue
                # A LUT RAM read is a LUT on its address, so it never counts as direct
                direct = driver is not None and launch in design.launches_at(*driver) and not launch.endswith(" lutram")
                first = None if direct or driver is None else driver[0]
                items.append(Item(name, port, pin_class, capture, launch, direct, first, bit))
    return items


def names(cells, limit):
    cells = sorted(cells)
    shown = ", ".join(cells[:limit])
    return shown + (f" and {len(cells) - limit} more" if len(cells) > limit else "")


def check_table(rows):
    for row in rows:
        if row.kind not in ("direct", "held", "timed") or (row.kind == "held") != (row.source is not None):
            raise CannotRun(f"row {row.number} ({row.what}) has kind {row.kind} and source {row.source}")
        for pattern in (row.launch, row.capture, row.endpoint, row.source or ""):
            try:
                re.compile(pattern)
            except re.error as error:
                raise CannotRun(f"row {row.number} ({row.what}) has a bad pattern {pattern}: {error}")


def check(design, rows, out, show_all=False, crossing_rows=None):
    """Print the result of every row and return the process exit code."""
    crossing_rows = crossings.ROWS if crossing_rows is None else crossing_rows
    check_table(rows)
    items = crossing_items(design)
    out.write(f"source  {design.path}, {len(design.cells)} cells, {design.settings.get('arch.type')} "
              f"{design.settings.get('arch.package')} speed {design.settings.get('arch.speed')}\n")

    taken = collections.defaultdict(list)
    unlisted, untabled = [], []
    for item in items:
        found = [index for index, row in enumerate(rows) if crossings.matches(row, item)]
        if not found:
            unlisted.append(item)
        for index in found:
            taken[index].append(item)
        numbers = {row.number for row in crossing_rows if crossings.matches(row, item)}
        missing = sorted({rows[index].number for index in found} - numbers)
        if missing:
            untabled.append((item, missing, sorted(numbers)))

    # Every row against its items
    failures = 0
    through, foreign = [], []
    out.write(f"\n{'row':>3}  {'kind':6}  {'items':>5}  {'logic':>5}  result  what\n")
    for index, row in enumerate(rows):
        group = taken.get(index, [])
        fed = [item for item in group if not item.direct]
        bad = []
        if row.kind == "direct":
            bad = fed
            through += [(row, item) for item in fed]
        elif row.source:
            for item in group:
                sources, _ = design.cone(item.bit, item.launch)
                others = {cell for cell in sources if not re.search(row.source, cell)}
                if others:
                    bad.append(item)
                    foreign.append((row, item, others))
        verdict = "FAIL" if bad or not group else "pass"
        failures += verdict == "FAIL"
        note = "not found: " if not group else ""
        out.write(f"{row.number:>3}  {row.kind:6}  {len(group):>5}  {len(fed):>5}  {verdict:6}  {note}{row.what}\n")

    limit = None if show_all else 8
    if through or foreign or unlisted or untabled:
        out.write("\n")
    endpoints = collections.defaultdict(list)
    for row, item in through:
        endpoints[(row.number, item.endpoint, item.pin)].append(item)
    for (number, endpoint, pin), group in endpoints.items():
        sources, logic = set(), set()
        for item in group:
            found = design.cone(item.bit, item.launch)
            sources |= found[0]
            logic |= found[1]
        launches = [item.launch for item in group]
        out.write(f"FAIL row {number} through logic: {endpoint}.{pin} on {group[0].capture} "
                  f"from {names(launches, len(launches))}, first logic cell {group[0].first}\n"
                  f"       {len(logic)} logic cells: {names(logic, limit or len(logic))}\n"
                  f"       {len(sources)} launching cells: {names(sources, limit or len(sources))}\n")
    for row, item, others in foreign:
        out.write(f"FAIL row {row.number} launched by a register it does not name: {item.endpoint}.{item.pin} "
                  f"from {item.launch} by {names(others, limit or len(others))}\n")

    for item in unlisted:
        sources, _ = design.cone(item.bit, item.launch)
        how = "direct" if item.direct else f"first logic cell {item.first}"
        out.write(f"FAIL unlisted crossing: {item.launch} to {item.capture}, {item.endpoint}.{item.pin} "
                  f"({item.pin_class}), {how}, from {names(sources, 3)}\n")
    failures += len(unlisted)

    for item, missing, numbers in untabled:
        out.write(f"FAIL {item.endpoint}.{item.pin} from {item.launch} is taken by row {', '.join(map(str, missing))} "
                  f"here but by {', '.join(map(str, numbers)) or 'no row'} of the crossing table\n")
    failures += len(untabled)

    if show_all:
        for item in sorted(items, key=lambda item: (item.launch, item.capture, item.endpoint, item.pin)):
            how = "direct" if item.direct else f"through {item.first}"
            out.write(f"item  {item.launch:34} {item.capture:18} {item.pin_class:13} {item.endpoint}.{item.pin} {how}\n")

    out.write(f"\n{len(items)} crossing items on {len({(item.endpoint, item.pin) for item in items})} endpoint inputs, "
              f"{len(rows)} rows, {failures} failed\n")
    return 1 if failures else 0


def main(argv):
    arguments = [word for word in argv if not word.startswith("--")]
    if len(arguments) != 1 or set(argv) - set(arguments) - {"--all"}:
        print("usage: check_syncs.py PACKED_JSON [--all]")
        return 2
    try:
        design = Packed(arguments[0])
        return check(design, ROWS, sys.stdout, show_all="--all" in argv)
    except CannotRun as error:
        print(f"check_syncs: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
