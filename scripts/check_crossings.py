#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossings.py  Bound routed clock-crossing delays from a nextpnr log
# ----------------------------------------------------------------------------
"""Check every clock-domain crossing reported by nextpnr against its bound.

nextpnr does not time paths between different PLL outputs, but it prints the
routed maximum of every clock pair. Each pair must appear in the table below
and stay under its bound. Exit 0 when all hold, 1 on a violation or an
unlisted pair, 2 when the log cannot be read or has no crossing section.
"""

import re
import sys

# ---- Crossing table --------------------------------------------------------

# (launch, capture, bound ns, what crosses). Clock names are matched after
# nextpnr's $glbnet$ prefix is removed; edges are part of the name.
CROSSINGS = [
    ("posedge core_clk",   "posedge sclk_left",   4.0, "mid-edge symbol handoff and side control, 8 ns window less 4 ns tree skew"),
    ("posedge core_clk",   "posedge sclk_right",  4.0, "mid-edge symbol handoff and side control, 8 ns window less 4 ns tree skew"),
    ("posedge sclk_left",  "posedge core_clk",    4.0, "mid-edge symbol handoff and phase detector status"),
    ("posedge sclk_right", "posedge core_clk",    4.0, "mid-edge symbol handoff and phase detector status"),
    ("posedge core_clk",   "negedge mac_tx_clk",  3.0, "core toggle sampled 4 ns after each core edge"),
    ("posedge mac_tx_clk", "posedge core_clk",    7.0, "SYNC sample window loaded on the midway edge, taken 8 ns later"),
    ("posedge reg_clk",    "posedge core_clk",   16.0, "register request, held until acknowledged, two-flop synchronizer"),
    ("posedge core_clk",   "posedge reg_clk",    16.0, "acknowledge, read data and core reset, two-flop synchronizer"),
    ("<async>",            "posedge core_clk",   16.0, "pins and PLL lock into reset and input synchronizers"),
    ("<async>",            "posedge mac_tx_clk",  8.0, "SYNC pin into its input register"),
    ("<async>",            "posedge reg_clk",    20.0, "SPI pins into two-flop synchronizers"),
    ("<async>",            "posedge sclk_left",   8.0, "reset release into sclk synchronizers"),
    ("<async>",            "posedge sclk_right",  8.0, "reset release into sclk synchronizers"),
    ("posedge core_clk",   "<async>",            16.0, "status pins and phase pad driver"),
    ("<async>",            "<async>",            20.0, "CS_N to the MISO enable, pad to pad, budgeted in the SPI timing"),
    ("posedge reg_clk",    "<async>",            20.0, "MISO and its enable, budgeted in the SPI timing"),
    ("posedge sclk_left",  "<async>",             8.0, "phase pad loop"),
    ("posedge sclk_right", "<async>",             8.0, "phase pad loop"),
    ("posedge core_clk",   "posedge mac_tx_clk",  7.0, "local count into mac_time on the midway edge, transmit FIFO pointer"),
    ("posedge mac_tx_clk", "<async>",             8.0, "RGMII transmit pins from ODDRX1F"),
    ("posedge rgmii0_rxc$TRELLIS_IO_IN", "posedge core_clk", 16.0, "receive FIFO commit pointer, events and lengths, held values with toggles"),
    ("posedge core_clk", "posedge rgmii0_rxc$TRELLIS_IO_IN", 8.0, "receive FIFO release pointer, enable and port reset, two flops"),
    ("posedge rgmii0_rxc$TRELLIS_IO_IN", "posedge mac_tx_clk", 8.0, "SFD flag and RXC activity toggle, two flops"),
    ("posedge mac_tx_clk", "posedge rgmii0_rxc$TRELLIS_IO_IN", 8.0, "ingress stamp, held value with its toggle"),
    ("<async>", "posedge rgmii0_rxc$TRELLIS_IO_IN", 8.0, "RGMII receive pins into IDDRX1F"),
    ("posedge rgmii1_rxc$TRELLIS_IO_IN", "posedge core_clk", 16.0, "receive FIFO commit pointer, events and lengths, held values with toggles"),
    ("posedge core_clk", "posedge rgmii1_rxc$TRELLIS_IO_IN", 8.0, "receive FIFO release pointer, enable and port reset, two flops"),
    ("posedge rgmii1_rxc$TRELLIS_IO_IN", "posedge mac_tx_clk", 8.0, "SFD flag and RXC activity toggle, two flops"),
    ("posedge mac_tx_clk", "posedge rgmii1_rxc$TRELLIS_IO_IN", 8.0, "ingress stamp, held value with its toggle"),
    ("<async>", "posedge rgmii1_rxc$TRELLIS_IO_IN", 8.0, "RGMII receive pins into IDDRX1F"),
]

LINE_RE = re.compile(r"^Info: Max delay (<async>|(?:pos|neg)edge \S+)\s*->\s*(<async>|(?:pos|neg)edge \S+)\s*:\s*([\d.]+) ns\s*$")


def clean(name):
    return name.replace("$glbnet$", "")


def main(argv):
    if len(argv) != 1:
        print("usage: check_crossings.py NEXTPNR_LOG")
        return 2
    try:
        lines = open(argv[0]).read().splitlines()
    except OSError as error:
        print(f"check_crossings: cannot run: {error}")
        return 2

    bounds = {(launch, capture): (bound, what) for launch, capture, bound, what in CROSSINGS}
    seen = []
    for line in lines:
        if line.startswith("Info: Max delay"):
            match = LINE_RE.match(line)
            if not match:
                print(f"check_crossings: cannot run: unparsed line: {line}")
                return 2
            seen.append((clean(match.group(1)), clean(match.group(2)), float(match.group(3))))
    if not seen:
        print("check_crossings: cannot run: the log has no 'Max delay' section")
        return 2

    # nextpnr prints the section after placement and again after routing, so keep the last block
    last = {}
    for launch, capture, delay in seen:
        last[(launch, capture)] = delay

    failures = 0
    print(f"{'launch':22} {'capture':22} {'routed ns':>9} {'bound ns':>8}  result")
    for (launch, capture), delay in sorted(last.items()):
        if (launch, capture) not in bounds:
            print(f"{launch:22} {capture:22} {delay:9.2f} {'-':>8}  FAIL unlisted crossing")
            failures += 1
            continue
        bound, _ = bounds[(launch, capture)]
        verdict = "pass" if delay <= bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"{launch:22} {capture:22} {delay:9.2f} {bound:8.1f}  {verdict}")
    print(f"{len(last) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
