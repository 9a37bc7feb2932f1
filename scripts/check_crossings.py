#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossings.py  Routed bound of every clock-crossing endpoint
# ----------------------------------------------------------------------------
"""usage: check_crossings.py ROUTED_JSON ROUTED_SDF REPORT_JSON [--cells CELLS_JSON] [--all]

The three inputs are nextpnr's --write, --sdf and --report (with
--detailed-timing-report) outputs of one run. Exit 0 when every row is found
and bounded, 1 on a violation, an unlisted endpoint or a row not found, 2 when
the inputs cannot be read, disagree or hold something without a model.
"""

import collections
import json
import os
import re
import sys

# ============================================================================
# Clocks and margins
# ============================================================================

PERIOD_NS = {
    "core_clk":   16.0,
    "sclk_left":   8.0,
    "sclk_right":  8.0,
    "eclk_left":   4.0,
    "eclk_right":  4.0,
    "mac_tx_clk":  8.0,
    "reg_clk":    20.0,
    "rgmii0_rxc":  8.0,
    "rgmii1_rxc":  8.0,
}

# The mid-edge handoffs (rows 1 and 2) have 8 ns between launch and capture on
# either side. nextpnr models no clock-network skew on this device and no
# figure for the insertion of the edge-clock and primary trees was found, so
# the clock plan's allowance of 4 ns for their skew is taken from the window on
# both the setup and the hold side.
HANDOFF_WINDOW_NS = 8.0
TREE_SKEW_NS      = 4.0

# ============================================================================
# Crossing table
# ============================================================================

# Rows of the clock plan's crossing table (doc/clocks.rst, section 4) that have
# a routed path. An item is a crossing endpoint input and one launch that
# reaches it. Every row that matches an item bounds it, an item that no row
# matches fails, and so does a row that no item matches.
#
#   launch    pattern of the whole launch: a clock, "pin NAME", "pll_lock",
#             "delay flag CELL" or "assert NET CLOCK" for a reset assertion
#             through an asynchronous flop on CLOCK
#   capture   pattern of the whole capture clock, "pad" or "edge clock"
#   endpoint  regular expression searched in the endpoint cell name
#   pins      pin classes the row takes (data, enable, lsr, async, pad,
#             clock control)
#   bound     largest arrival in ns, setup included, or periods of the capture
#             clock when given as a string ending in "T", or "assert" for two
#             periods of the asynchronous flop's clock and one of the capture
#             clock
#   hold      smallest arrival in ns, hold subtracted, or None
#   enable    register whose CE cone must hold the named cell, or None
Row = collections.namedtuple("Row", "number launch capture endpoint pins bound hold enable what")

HANDOFF = HANDOFF_WINDOW_NS - TREE_SKEW_NS
DATA = {"data", "enable", "lsr"}

ROWS = [
    Row(1,  r"sclk_(left|right)$", r"core_clk$", r"\.link_rx_g\[\d+\]\.rx\.", DATA,
        HANDOFF, -HANDOFF, ("launch", r"sclk_mid"), "mid-edge symbol handoff, launched on E1"),
    Row(2,  r"core_clk$", r"sclk_(left|right)$", r"\.link_rx_g\[\d+\]\.rx\.gear\.|\.out_g\[\d+\]\.tx\.", DATA,
        HANDOFF, -HANDOFF, ("capture", r"sclk_mid"), "mid-edge link control and transmit handoff, captured on E1"),
    Row(3,  r"sclk_(left|right)$", r"core_clk$", r"^clocks\.", DATA,
        "1T", None, None, "phase detector status, two flops"),
    Row(3,  r"assert clocks\.bringup_(left|right)\.detect_clear .*", r"core_clk$", r"^clocks\.bringup_(left|right)\.status_hold", {"lsr"},
        "1T", None, None, "phase detector status cleared while the detector is held, two flops"),
    Row(4,  r"core_clk$", r"sclk_(left|right)$", r"^clocks\.bringup_(left|right)\.", {"async"},
        "2T", None, None, "side_hold and detect_clear, asserted at once"),
    Row(4,  r"assert clocks\.bringup_(left|right)\.(side_hold|detect_clear) .*", r"sclk_(left|right)$", r"", DATA | {"async"},
        "assert", None, None, "side_hold and detect_clear assertion through their synchronizers"),
    Row(5,  r"core_clk$", r"edge clock$", r"^clocks\.(eclk_sync|divider)_(left|right)$", {"clock control"},
        16.0, None, None, "ECLKSYNCB STOP, CLKDIVF RST and ALIGNWD, settled within a sequencer step"),
    Row(6,  r"core_clk$", r"mac_tx_clk falling$", r"\.timebase\.toggle_fall", {"data"},
        3.0, None, None, "time-base core toggle on the falling mac_tx_clk edge, 4 ns less 1 ns"),
    Row(7,  r"mac_tx_clk$", r"core_clk$", r"\.timebase\.window_core", {"data"},
        7.0, None, None, "SYNC sample window, 8 ns less 1 ns"),
    Row(8,  r"pin sync_in$", r"mac_tx_clk$", r"^sync_in\$tr_io\$IOL$", {"data"},
        "1T", None, None, "SYNC pin into its IDDRX1F"),
    Row(9,  r"reg_clk$", r"core_clk$", r"\.bridge\.request_sync", {"data"},
        "1T", None, None, "register request level, two flops"),
    Row(9,  r"reg_clk$", r"core_clk$", r"\.bridge\.bus_", DATA,
        "2T", None, None, "held address and data, settled within 32 ns of the request edge"),
    Row(10, r"core_clk$", r"reg_clk$", r"\.bridge\.acknowledge_sync", {"data"},
        "1T", None, None, "acknowledge level, two flops"),
    Row(10, r"core_clk$", r"reg_clk$", r"\.bridge\.host_rdata", DATA,
        "2T", None, None, "held read data, settled within 40 ns of the acknowledge edge"),
    Row(11, r"core_clk$", r"reg_clk$", r"\.bridge\.core_rst_sync", {"data"},
        "1T", None, None, "core_rst seen by the register bridge, two flops"),
    Row(12, r"pin spi_(sck|cs_n|mosi)$", r"reg_clk$", r"\.spi\.", {"data"},
        "1T", None, None, "SPI pins into two flops"),
    Row(13, r"pin spi_cs_n$", r"pad$", r"^spi_miso\$tr_io$", {"pad"},
        20.0, None, None, "CS_N to the MISO enable, pad to pad"),
    Row(14, r"pll_lock$", r"core_clk$", r"\.regs\.pll_lock_meta|^led_TRELLIS_FF_Q", {"data"},
        "1T", None, None, "pll_lock for led[0], a flop of its own with the asynchronous clear of the lock"),
    Row(15, r"pin reset_n$|pll_lock$", r"core_clk$|mac_tx_clk$|reg_clk$", r"", {"async"},
        "2T", None, None, "reset_n and pll_lock into the asynchronous reset flops"),
    Row(15, r"assert core_rst_set .*", r"core_clk$|mac_tx_clk$|reg_clk$|rgmii[01]_rxc$", r"", DATA | {"async"},
        "assert", None, None, "reset assertion through the reset flops, in every domain"),
    Row(15, r"assert core_rst_set reg_clk$", r"pad$", r"^spi_miso\$tr_io$", {"pad"},
        "assert", None, None, "reset assertion to the MISO enable"),
    Row(15, r"assert clocks\.pll_lock\S* core_clk$", r"pad$", r"^(led\[\d\]|irq_n|rgmii[01]_phy_reset_n)\$tr_io$",
        {"pad"}, "assert", None, None, "lock loss to the status and PHY reset pins, cleared through their flops"),
    Row(16, r"pin link_rx\[\d+\]$", r"eclk_(left|right)$", r"^link_rx\[\d+\]\$tr_io\$IOL$", {"data"},
        "1T", None, None, "link pads into IDDRX2F behind DELAYF"),
    Row(17, r"rgmii[01]_rxc$", r"core_clk$", r"\.eth_g\[\d\]\.rx\.fifo\.crossing\.(commit_capture|commit_post_meta|release_take_meta)", DATA,
        "1T", None, None, "receive FIFO commit pointer, held value and toggles"),
    Row(18, r"core_clk$", r"rgmii[01]_rxc$", r"\.eth_g\[\d\]\.rx\.fifo\.crossing\.(release_capture|release_post_meta|commit_take_meta)", DATA,
        "1T", None, None, "receive FIFO release pointer, held value and toggles"),
    Row(19, r"rgmii[01]_rxc$", r"mac_tx_clk$", r"\.eth_g\[\d\]\.rx\.sfd_sample", {"data"},
        "1T", None, None, "SFD flag toggle, two flops"),
    Row(20, r"mac_tx_clk$", r"rgmii[01]_rxc$", r"\.eth_g\[\d\]\.rx\.(returned_stamp|return_sample|rx_lost_sync)", DATA,
        "1T", None, None, "ingress stamp and its toggle, RXC loss reset"),
    Row(21, r"rgmii[01]_rxc$", r"core_clk$", r"\.eth_g\[\d\]\.rx\.(bytes|good_sample|inj_sample|wr_reset_seen|bad_count)|\.stats\.", DATA,
        "1T", None, None, "receive events and good-frame lengths, gray counters and held values"),
    Row(22, r"core_clk$", r"rgmii[01]_rxc$", r"\.eth_g\[\d\]\.rx\.(enable_sync|fifo_reset_sync|rx_reset_sync|rx_hold_sync|inj_arm_sync|fifo\.inj_|fifo\.ram)", DATA,
        "1T", None, None, "enable, port reset, injection arm and held injection mask"),
    Row(23, r"rgmii[01]_rxc$", r"mac_tx_clk$", r"\.eth_g\[\d\]\.rx\.rxc_sample", {"data"},
        "1T", None, None, "RXC activity toggle, two flops"),
    Row(24, r"core_clk$", r"mac_tx_clk$", r"\.eth_g\[\d\]\.tx\.|\.mac_reset_meta", DATA,
        "1T", None, None, "transmit FIFO commit pointer, enable and mac_reset, two flops"),
    Row(25, r"mac_tx_clk$", r"core_clk$", r"\.eth_g\[\d\]\.tx\.|\.eth_g\[\d\]\.rx\.lost_sync|\.stats\.", DATA,
        "1T", None, None, "transmit FIFO release pointer, transmit events and RXC loss flag"),
    Row(26, r"core_clk$", r"mac_tx_clk$", r"\.timebase\.mac_time", DATA,
        7.0, None, None, "local count into mac_time on the midway edge, 8 ns less 1 ns"),
    Row(27, r"pll_lock$", r"core_clk$", r"\.regs\.pll_lock_meta", {"data"},
        "1T", None, None, "pll_lock for STATUS, two flops"),
    Row(28, r"pin phase_pad_(left|right)$", r"eclk_(left|right)$", r"^phase_pad_(left|right)\$tr_io\$IOL$", {"data"},
        "1T", None, None, "phase pad into its IDDRX2F, sampled on purpose"),
    Row(29, r"pin rgmii[01]_(rxd\[\d\]|rx_ctl)$", r"rgmii[01]_rxc$", r"^rgmii[01]_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL$", {"data"},
        "0.5T", None, None, "RGMII receive pins into IDDRX1F, half an RXC period"),
    Row(30, r"core_clk$", r"sclk_(left|right)$", r"^clocks\.bringup_(left|right)\.offset_meta", {"data"},
        "1T", None, None, "PHASE offsets, two flops"),
    Row(31, r"rgmii[01]_rxc$|delay flag .*", r"core_clk$", r"\.eth_g\[\d\]\.rx\.delay_flag_meta", {"data"},
        "1T", None, None, "DELAYF CFLAG, two flops"),
    Row(32, r"core_clk$", r"rgmii[01]_rxc$", r"^rgmii[01]_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL$", {"data"},
        "1T", None, None, "RGMII DELAYF load, move and direction, quasi-static"),
]

# DELAYF controls step the delay line on their own edge and are sampled by no
# I/O logic clock, so the check lists them and does not bound them.
UNCLOCKED_PINS = {"IOLOGIC": ("MOVE", "LOADN", "DIRECTION"), "SIOLOGIC": ("MOVE", "LOADN", "DIRECTION")}

# ============================================================================
# Timing data
# ============================================================================


class CannotRun(Exception):
    pass


def find_cell_timing(path):
    if path:
        return path
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"):
        candidate = os.path.join(root, "ECP5", "timing", "speed_8", "cells.json")
        if root and os.path.exists(candidate):
            return candidate
    raise CannotRun("no Trellis timing database for speed grade 8 (set TRELLIS_DB or use --cells)")


class TrellisTiming:
    """Pad buffer and I/O register figures that nextpnr does not model, in ns."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                self.data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {path}: {error}")
        self.path = path

    def entries(self, cell):
        if cell not in self.data:
            raise CannotRun(f"the timing database has no {cell}")
        return self.data[cell]

    def path_delay(self, cell, source, sink):
        values = [value for entry in self.entries(cell)
                  if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink
                  for value in entry["rising"] + entry["falling"]]
        if not values:
            raise CannotRun(f"the timing database has no {cell} arc {source} to {sink}")
        return min(values) / 1000.0, max(values) / 1000.0

    def check(self, cell, pin, clock):
        found = [entry for entry in self.entries(cell)
                 if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == clock]
        if not found:
            raise CannotRun(f"the timing database has no {cell} check of {pin} against {clock}")
        return max(max(entry["setup"]) for entry in found) / 1000.0, max(max(entry["hold"]) for entry in found) / 1000.0


SDF_NAME = re.compile(r"\\(.)")
SDF_TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)\s*$")
SDF_IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)\s*$")
SDF_SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((pos|neg)edge (\S+)\) \((pos|neg)edge (\S+)\) " + SDF_TRIPLE + " " + SDF_TRIPLE + r"\)\s*$")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")


def sdf_name(text):
    return SDF_NAME.sub(r"\1", text)


def split_pin(text):
    cell, _, port = sdf_name(text).rpartition("/")
    return cell, port


def nanoseconds(groups):
    values = [float(value) / 1000.0 for value in groups]
    return min(values), max(values)


def read_sdf(path):
    """Interconnect, cell arc and setup/hold figures of nextpnr's SDF, in ns."""
    route, arcs, checks = {}, collections.defaultdict(list), {}
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = SDF_INTERCONNECT.match(line)
                if not match:
                    raise CannotRun(f"unparsed SDF line: {stripped}")
                route[(split_pin(match.group(1)), split_pin(match.group(2)))] = nanoseconds(match.groups()[2:])
            elif stripped.startswith("(INSTANCE"):
                match = SDF_INSTANCE.match(line)
                if not match:
                    raise CannotRun(f"unparsed SDF line: {stripped}")
                instance = sdf_name(match.group(1))
            elif stripped.startswith("(IOPATH"):
                match = SDF_IOPATH.match(line)
                if not match:
                    raise CannotRun(f"unparsed SDF line: {stripped}")
                arcs[instance].append((match.group(1), match.group(2), nanoseconds(match.groups()[2:])))
            elif stripped.startswith("(SETUPHOLD"):
                match = SDF_SETUPHOLD.match(line)
                if not match:
                    raise CannotRun(f"unparsed SDF line: {stripped}")
                setup = max(float(value) for value in match.groups()[4:7]) / 1000.0
                hold = max(float(value) for value in match.groups()[7:10]) / 1000.0
                checks[(instance, match.group(2))] = (match.group(4), match.group(3) + "edge", setup, hold)
            elif stripped.startswith(("(PORT", "(PERIOD", "(WIDTH", "(RECOVERY", "(REMOVAL")):
                raise CannotRun(f"no model for SDF line: {stripped}")
    if not route or not arcs:
        raise CannotRun(f"{path} holds no interconnect or cell delays")
    return route, arcs, checks


# ============================================================================
# Routed design
# ============================================================================

Item = collections.namedtuple("Item", "endpoint pin pin_class capture launch source max_ns min_ns setup hold")

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLKI"}

# Cell types the check has a model for. The clock cells only drive clock nets.
MODELLED = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO",
            "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}


def clock_name(net_name):
    return net_name.replace("$glbnet$", "").split("$")[0]


class Netlist:
    """Cells, nets and clock names of a flattened nextpnr netlist, packed or routed."""

    def __init__(self, path, stage="routed"):
        try:
            with open(path) as handle:
                netlist = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read the {stage} design: {error}")
        modules = netlist.get("modules", {}) if isinstance(netlist, dict) else {}
        if len(modules) != 1:
            raise CannotRun(f"{path} holds {len(modules)} modules, expected the flattened top")
        top = next(iter(modules.values()))
        self.settings = top.get("settings", {})
        speed = str(self.settings.get("arch.speed", "")).strip()
        if speed != "8":
            raise CannotRun(f"{path} was not {stage} for speed grade 8 (arch.speed '{speed}')")

        self.cells = top["cells"]
        self.net_names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    known = self.net_names.get(bit)
                    if known is None or known.startswith("$") and not name.startswith("$"):
                        self.net_names[bit] = name
        self.drivers = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if bits and isinstance(bits[0], int):
                    if cell["port_directions"][port] == "output":
                        self.drivers[bits[0]] = (name, port)
                    else:
                        self.users[bits[0]].append((name, port))
        self.clock_nets = {self.net_of(name, port) for name in self.cells for port in CLOCK_PORTS} - {None}

    def net_of(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell, port):
        bit = self.net_of(cell, port)
        return clock_name(self.net_names.get(bit, "")) if bit is not None else None

    def pin_class(self, name, port):
        kind = self.cells[name]["type"]
        parameters = self.cells[name]["parameters"]
        if port == "LSR" or re.fullmatch(r"RST[AB]", port):
            return "async" if kind == "TRELLIS_FF" and parameters.get("SRMODE") == "ASYNC" else "lsr"
        if port in ("CE", "WRE", "SLIP") or re.fullmatch(r"(CE|OCE|WE|CS)[AB]\d?", port):
            return "enable"
        return "data"


class Design(Netlist):
    """Netlist of the routed design with nextpnr's delays and arrival times."""

    def __init__(self, routed_path, sdf_path, report_path, cells_path):
        self.trellis = TrellisTiming(cells_path)
        self.route, self.arcs, self.checks = read_sdf(sdf_path)
        self.sources = [
            f"routed delays, cell arcs, setup and hold: nextpnr SDF {sdf_path}",
            f"cross-check of every timed endpoint: nextpnr detailed report {report_path}",
            f"pad buffers, IOLOGIC pad-data checks, LUT RAM write to read: Trellis database {self.trellis.path}",
            "asynchronous LSR to Q: the flip-flop's own CLK to Q figure, for want of an LSR arc in either source",
        ]
        try:
            with open(report_path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read the routed design: {error}")
        if "detailed_net_timings" not in self.report or not self.report["detailed_net_timings"]:
            raise CannotRun(f"{report_path} has no detailed_net_timings (nextpnr --detailed-timing-report)")
        super().__init__(routed_path)

    def route_delay(self, bit, sink):
        driver = self.drivers.get(bit)
        if driver is None:
            return None
        key = (driver, sink)
        if key not in self.route:
            raise CannotRun(f"the SDF has no routed delay from {driver[0]}.{driver[1]} to {sink[0]}.{sink[1]}")
        return self.route[key]

    # ---- Cell models -------------------------------------------------------------

    def cell_arcs(self, name):
        """Combinational arcs (input, output, delay) and launches (output, clock port, delay) of a cell."""
        cell = self.cells[name]
        through, launched = [], []
        for source, sink, delay in self.arcs.get(name, []):
            if source in CLOCK_PORTS and source != "CLKI":
                launched.append((sink, source, delay))
            elif source != "CLKI":
                through.append((source, sink, delay))
        if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC":
            clock_to_q = [delay for sink, _, delay in launched if sink == "Q"]
            if not clock_to_q:
                raise CannotRun(f"the SDF has no CLK to Q figure for {name}")
            through.append(("LSR", "Q", clock_to_q[0]))
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            launched.append(("F", "WCK", self.trellis.path_delay("SDPRAME", "WCK", "F0")))
        return through, launched

    def extra_endpoints(self, name):
        """Endpoints nextpnr does not time: (port, pin class, clock, setup, hold)."""
        cell = self.cells[name]
        kind = cell["type"]
        result = []
        if kind == "TRELLIS_IO":
            for port in ("I", "T"):
                if self.net_of(name, port) is not None:
                    result.append((port, "pad", "pad", 0.0, 0.0))
        elif kind in ("CLKDIVF", "ECLKSYNCB"):
            for port in ("RST", "ALIGNWD", "STOP"):
                if self.net_of(name, port) is not None:
                    result.append((port, "clock control", "edge clock", 0.0, 0.0))
        elif kind in ("IOLOGIC", "SIOLOGIC") and self.net_of(name, "PADDI") is not None:
            if cell["parameters"].get("IDDRXN.MODE") == "IDDRX2":
                setup, hold = self.trellis.check("IOLOGIC:MODE=IDDRX2F", "DI", "ECLK")
                result.append(("PADDI", "data", self.clock_of(name, "ECLK"), setup, hold))
            elif self.net_of(name, "RXDATA0") is not None:
                setup, hold = self.trellis.check("IOLOGIC:MODE=IDDRX1F", "DI", "CLK")
                result.append(("PADDI", "data", self.clock_of(name, "CLK"), setup, hold))
        return result

    def pad_delay(self, name, source, sink):
        io_type = self.cells[name]["attributes"].get("IO_TYPE", "")
        return self.trellis.path_delay(f"PIO:IOTYPE={io_type}", source, sink)

    # ---- Arrival times -----------------------------------------------------------

    def propagate(self):
        """Arrival at every net: {launch: [min, max, source of min, source of max]}."""
        arrival = collections.defaultdict(dict)

        def merge(bit, launch, low, high, low_source, high_source):
            current = arrival[bit].get(launch)
            if current is None:
                arrival[bit][launch] = [low, high, low_source, high_source]
                return
            if low < current[0]:
                current[0], current[2] = low, low_source
            if high > current[1]:
                current[1], current[3] = high, high_source

        through_of = {}
        for name, cell in self.cells.items():
            if cell["type"] not in MODELLED:
                raise CannotRun(f"no model for {name} of type {cell['type']}")
            through, launched = self.cell_arcs(name)
            for port, clock_port, delay in launched:
                bit = self.net_of(name, port)
                clock = self.clock_of(name, clock_port)
                if bit is None or clock is None:
                    continue
                if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("CLKMUX") == "INV":
                    clock += " falling"
                if clock_port == "WCK":
                    clock += " lutram"
                merge(bit, clock, delay[0], delay[1], name, name)
            if cell["type"] == "TRELLIS_IO" and self.net_of(name, "O") is not None:
                pin = "pin " + name.replace("$tr_io", "")
                delay = self.pad_delay(name, "PAD", "PADDI")
                merge(self.net_of(name, "O"), pin, delay[0], delay[1], pin, pin)
            if cell["type"] == "EHXPLLL" and self.net_of(name, "LOCK") is not None:
                merge(self.net_of(name, "LOCK"), "pll_lock", 0.0, 0.0, "pll_lock", "pll_lock")
            # The DELAYF limit flag changes with the delay line, on no clock
            if cell["type"] in ("IOLOGIC", "SIOLOGIC") and self.net_of(name, "CFLAG") is not None:
                flag = f"delay flag {name}"
                merge(self.net_of(name, "CFLAG"), flag, 0.0, 0.0, flag, flag)
            if through:
                through_of[name] = through

        # Combinational cells in topological order
        feeders, followers = {}, collections.defaultdict(list)
        ready = collections.deque()
        for name, through in through_of.items():
            feeding = set()
            for source, _, _ in through:
                driver = self.drivers.get(self.net_of(name, source))
                if driver and driver[0] in through_of and driver[0] != name:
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
        if len(order) != len(through_of):
            looped = sorted(name for name, count in feeders.items() if count)[:3]
            raise CannotRun(f"combinational loop through {len(through_of) - len(order)} cells, e.g. {', '.join(looped)}")

        for name in order:
            asynchronous = self.cells[name]["type"] == "TRELLIS_FF"
            for source, sink, delay in through_of[name]:
                bit, out = self.net_of(name, source), self.net_of(name, sink)
                if bit is None or out is None or bit in self.clock_nets or not arrival.get(bit):
                    continue
                route = self.route_delay(bit, (name, source))
                for launch, (low, high, low_source, high_source) in list(arrival[bit].items()):
                    if asynchronous:
                        # The assertion leaves an asynchronous flip-flop as a launch of its reset net
                        launch = f"assert {self.net_names.get(bit, str(bit))} {self.clock_of(name, 'CLK')}"
                        low_source = high_source = f"{high_source} via {name}"
                    merge(out, launch, low + route[0] + delay[0], high + route[1] + delay[1], low_source, high_source)
        self.arrival = arrival

    def endpoints(self):
        """Every checked input: (cell, port, pin class, capture, setup, hold)."""
        for (name, port), (clock_port, edge, setup, hold) in self.checks.items():
            if name not in self.cells:
                raise CannotRun(f"the SDF names cell {name}, which the routed design does not hold")
            clock = self.clock_of(name, clock_port)
            if clock is None:
                continue
            capture = clock + (" falling" if edge == "negedge" else "")
            yield name, port, self.pin_class(name, port), capture, setup, hold
        for name in self.cells:
            for port, pin_class, capture, setup, hold in self.extra_endpoints(name):
                yield name, port, pin_class, capture, setup, hold

    def crossings(self):
        """Every endpoint reached from another clock, a pin or a reset assertion."""
        self.propagate()
        items = []
        for name, port, pin_class, capture, setup, hold in self.endpoints():
            bit = self.net_of(name, port)
            if bit is None or bit in self.clock_nets or not self.arrival.get(bit):
                continue
            route = self.route_delay(bit, (name, port))
            if pin_class == "pad":
                pad = self.pad_delay(name, "PADDO" if port == "I" else "PADDT", "PAD")
                route = (route[0] + pad[0], route[1] + pad[1])
            capture_clock = capture.replace(" falling", "")
            for launch, (low, high, low_source, high_source) in self.arrival[bit].items():
                launch_clock = launch.replace(" falling", "").replace(" lutram", "")
                if launch_clock == capture_clock and pin_class != "async":
                    continue
                if pin_class == "pad" and launch_clock in PERIOD_NS:
                    continue
                items.append(Item(name, port, pin_class, capture, launch, high_source,
                                  high + route[1] + setup, low + route[0] - hold, setup, hold))
        return items

    def compare_with_report(self):
        """Endpoints whose propagated latest arrival differs from nextpnr's own: (cell, port, nextpnr, ours)."""
        entries = collections.defaultdict(list)
        for net in self.report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                entries[(endpoint["cell"], endpoint["port"])].append(endpoint["delay"][1])
        differences = []
        for (name, port), found in entries.items():
            if name not in self.cells:
                raise CannotRun(f"the report names cell {name}, which the routed design does not hold")
            bit = self.net_of(name, port)
            route = self.route_delay(bit, (name, port))
            # nextpnr does not time the reset assertion through a flop or a LUT RAM write,
            # and it may or may not take the PLL's LOCK and DELAYF's CFLAG as launches
            strict, loose = {}, {}
            for launch, (_, high, _, _) in self.arrival.get(bit, {}).items():
                if launch.startswith("assert") or launch.endswith("lutram"):
                    continue
                optional = launch == "pll_lock" or launch.startswith("delay flag")
                key = "<async>" if optional or launch.startswith("pin ") else launch
                if launch.startswith("pin "):
                    high -= self.pad_delay(launch[4:] + "$tr_io", "PAD", "PADDI")[1]
                for ours in (loose,) if optional else (strict, loose):
                    ours[key] = max(ours.get(key, float("-inf")), high + route[1])
            expected = sorted(found)
            best = None
            for ours in (strict, loose):
                computed = sorted(ours.values())
                if len(computed) != len(expected):
                    continue
                apart = [(name, port, theirs, mine) for theirs, mine in zip(expected, computed) if abs(mine - theirs) > 0.002]
                if best is None or len(apart) < len(best):
                    best = apart
            differences += best if best is not None else [(name, port, max(expected), float("inf"))]
        return len(entries), differences

    def reset_chains(self):
        """First flop and depth of every asynchronous flop in its synchronizer: {cell: (first, depth)}."""
        asynchronous = {name for name, cell in self.cells.items()
                        if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC"}
        feeding = {}
        for name in asynchronous:
            key = (self.net_of(name, "LSR"), self.net_of(name, "CLK"))
            feeding[name] = {cell for port in ("M", "DI") if self.net_of(name, port) is not None
                             for cell in self.cone(name, port)
                             if cell in asynchronous and cell != name
                             and (self.net_of(cell, "LSR"), self.net_of(cell, "CLK")) == key}
        chains = {}

        def walk(name, path):
            if name not in chains:
                parents = [walk(parent, path | {name}) for parent in feeding[name] if parent not in path]
                first, depth = min(parents, key=lambda chain: chain[1]) if parents else (name, -1)
                chains[name] = (first, depth + 1)
            return chains[name]

        for name in asynchronous:
            walk(name, frozenset())
        return chains

    def cone(self, name, port):
        """Startpoint cells behind an input, through combinational cells."""
        found, seen = set(), set()
        stack = [(name, port)]
        while stack:
            cell, pin = stack.pop()
            driver = self.drivers.get(self.net_of(cell, pin))
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            through = [source for source, sink, _ in self.cell_arcs(driver[0])[0] if sink == driver[1]]
            if through and not (self.cells[driver[0]]["type"] == "TRELLIS_FF"):
                stack.extend((driver[0], source) for source in through)
            else:
                found.add(driver[0])
        return found


# ============================================================================
# Check
# ============================================================================


def period(clock):
    clock = clock.replace(" falling", "")
    if clock not in PERIOD_NS:
        raise CannotRun(f"no period for {clock}, which a row bounds in periods")
    return PERIOD_NS[clock]


def row_bound(value, item):
    if value == "assert":
        # Two periods to reach the asynchronous flop, then the path its release takes
        capture = period(item.capture) if item.capture != "pad" else 0.0
        return 2 * period(item.launch.split()[-1]) + capture
    if isinstance(value, str):
        return float(value[:-1]) * period(item.capture)
    return value


def matches(row, item):
    return (re.fullmatch(row.launch, item.launch) and re.fullmatch(row.capture, item.capture)
            and re.search(row.endpoint, item.endpoint) and item.pin_class in row.pins)


def check(design, rows, out, show_all=False):
    """Print the result of every row and return the process exit code."""
    items = design.crossings()
    count, differences = design.compare_with_report()
    for line in design.sources:
        out.write(f"source  {line}\n")
    above = [entry for entry in differences if not 0.0 <= entry[3] - entry[2] <= 0.025]
    close = len(differences) - len(above)
    worst = max((ours - theirs for _, _, theirs, ours in differences if (_, _, theirs, ours) not in above), default=0.0)
    out.write(f"cross-check  latest arrival at {count} endpoints timed by nextpnr: {count - len(differences)} equal, "
              f"{close} up to {worst * 1000:.0f} ps above it, {len(above)} otherwise\n")
    if above:
        for name, port, theirs, ours in above[:10]:
            out.write(f"  {name}.{port}: nextpnr {theirs:.3f} ns, propagated {ours:.3f} ns\n")
        out.write(f"check_crossings: cannot run: the propagated arrival differs from nextpnr's at {len(above)} endpoints\n")
        return 2

    # A reset flop fed by an earlier stage of its synchronizer must take the
    # assertion before that stage can release, or it would enter reset after
    # the rest of its domain has left it.
    chains = design.reset_chains()
    earliest = {}
    for item in items:
        if item.pin_class == "async":
            arrival = item.min_ns + item.hold
            earliest[item.endpoint] = min(earliest.get(item.endpoint, arrival), arrival)

    def chain_bound(item):
        first, depth = chains.get(item.endpoint, (item.endpoint, 0))
        if item.pin_class != "async" or depth == 0 or first not in earliest:
            return None
        return earliest[first] + depth * period(item.capture), first, depth

    failures = 0
    taken = collections.defaultdict(list)
    unlisted = []
    for item in items:
        rows_of_item = [index for index, row in enumerate(rows) if matches(row, item)]
        if not rows_of_item:
            unlisted.append(item)
        for index in rows_of_item:
            taken[index].append(item)

    out.write(f"\n{'row':>3}  {'items':>5}  {'max ns':>7}  {'bound':>7}  {'min ns':>7}  {'bound':>7}  result  worst endpoint and launch\n")
    for index, row in enumerate(rows):
        group = taken.get(index, [])
        if not group:
            out.write(f"{row.number:>3}  {0:>5}  {'-':>7}  {'-':>7}  {'-':>7}  {'-':>7}  FAIL    not found: {row.what}\n")
            failures += 1
            continue
        late = [item for item in group if item.max_ns > row_bound(row.bound, item)]
        early = [item for item in group if row.hold is not None and item.min_ns < row.hold]
        chained = [(item, chain_bound(item)) for item in group if chain_bound(item)]
        note = ""
        if chained:
            margin = min(limit - item.max_ns for item, (limit, _, _) in chained)
            note = f", {len(chained)} flops behind a synchronizer stage, least margin {margin:.2f} ns"
        unenabled = []
        if row.enable:
            side, pattern = row.enable
            registers = set()
            for item in group:
                if side == "capture":
                    registers.add(item.endpoint)
                else:
                    registers.update(cell for cell in design.cone(item.endpoint, item.pin)
                                     if design.cells[cell]["type"] == "TRELLIS_FF"
                                     and design.clock_of(cell, "CLK") == item.launch.replace(" falling", ""))
            for register in sorted(registers):
                if not any(re.search(pattern, cell) for cell in design.cone(register, "CE")):
                    unenabled.append(register)
            note = f", {len(registers) - len(unenabled)} of {len(registers)} {side} registers enabled by {pattern}"
        worst_item = max(group, key=lambda item: item.max_ns - row_bound(row.bound, item))
        soonest = min(group, key=lambda item: item.min_ns)
        unchained = [(item, chain) for item, chain in chained if item.max_ns > chain[0]]
        verdict = "FAIL" if late or early or unenabled or unchained else "pass"
        failures += verdict == "FAIL"
        bound = row_bound(row.bound, worst_item)
        hold = f"{soonest.min_ns:7.2f}  {row.hold:7.2f}" if row.hold is not None else f"{'-':>7}  {'-':>7}"
        out.write(f"{row.number:>3}  {len(group):>5}  {worst_item.max_ns:7.2f}  {bound:7.2f}  {hold}  {verdict:6}  "
                  f"{worst_item.endpoint}.{worst_item.pin} from {worst_item.source} ({row.what}{note})\n")
        for item in late[:5]:
            out.write(f"       late  {item.endpoint}.{item.pin} {item.max_ns:.2f} ns > {row_bound(row.bound, item):.2f} from {item.source}\n")
        for item in early[:5]:
            out.write(f"       early {item.endpoint}.{item.pin} {item.min_ns:.2f} ns < {row.hold:.2f} from {item.source}\n")
        for item, (limit, first, depth) in unchained[:5]:
            out.write(f"       after {item.endpoint}.{item.pin} {item.max_ns:.2f} ns > {limit:.2f}, "
                      f"{depth} stages behind {first}, which can release first\n")
        for register in unenabled[:5]:
            out.write(f"       no {row.enable[1]} in the enable of {register}\n")
        hidden = sum(max(len(found) - 5, 0) for found in (late, early, unenabled, unchained))
        if hidden:
            out.write(f"       and {hidden} more\n")

    for item in unlisted:
        out.write(f"FAIL unlisted crossing: {item.launch} to {item.capture}, {item.endpoint}.{item.pin} ({item.pin_class}) "
                  f"{item.max_ns:.2f} ns from {item.source}\n")
    failures += len(unlisted)

    unclocked = []
    for name, cell in sorted(design.cells.items()):
        for port in UNCLOCKED_PINS.get(cell["type"], ()):
            bit = design.net_of(name, port)
            if bit is not None and design.arrival.get(bit):
                unclocked.append(f"{name}.{port}")
    if unclocked:
        out.write(f"not bounded  {len(unclocked)} DELAYF control inputs driven from logic, which no I/O logic clock "
                  f"samples: {', '.join(unclocked[:3])}{' ...' if len(unclocked) > 3 else ''}\n")

    if show_all:
        for item in sorted(items, key=lambda item: (item.launch, item.capture, item.endpoint, item.pin)):
            out.write(f"item  {item.launch:34} {item.capture:18} {item.pin_class:13} {item.max_ns:7.2f} {item.min_ns:7.2f}  "
                      f"{item.endpoint}.{item.pin} from {item.source}\n")

    out.write(f"\n{len(items)} crossing items on {len({(item.endpoint, item.pin) for item in items})} endpoint inputs, "
              f"{len(rows)} rows, {failures} failed\n")
    return 1 if failures else 0


def main(argv):
    arguments = [word for word in argv if not word.startswith("--")]
    cells = None
    if "--cells" in argv:
        position = argv.index("--cells")
        if position + 1 >= len(argv):
            print("usage: check_crossings.py ROUTED_JSON ROUTED_SDF REPORT_JSON [--cells CELLS_JSON] [--all]")
            return 2
        cells = argv[position + 1]
        arguments.remove(cells)
    if len(arguments) != 3:
        print("usage: check_crossings.py ROUTED_JSON ROUTED_SDF REPORT_JSON [--cells CELLS_JSON] [--all]")
        return 2
    try:
        design = Design(arguments[0], arguments[1], arguments[2], find_cell_timing(cells))
        return check(design, ROWS, sys.stdout, show_all="--all" in argv)
    except CannotRun as error:
        print(f"check_crossings: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
