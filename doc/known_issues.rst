=====================================
cenote-fhs Known Issues
=====================================

Every missed target, failing test, part not yet built and weakness found is
listed here with its reason. The README names the commit these entries describe.

1 Parts Not Built
=================

The following parts of the specification are not built in this release.

=====  ==================================================  ==============================================
Item   Part                                                State of the logic
=====  ==================================================  ==============================================
B-1    Hitless remapping with a shadow path table          two path-table banks and the bank swap at a
                                                           frame boundary are built, the remap procedure
                                                           is not
B-2    Register reset of reg_clk alone                     reg_rst follows the core reset and the PLL
                                                           lock only, so no pin or register resets
                                                           reg_clk alone
=====  ==================================================  ==============================================

2 Targets Not Met
=================

The figures below name the run that produced them.

=====  ==================================================  ==============================================
Item   Target                                              Best figure and limit
=====  ==================================================  ==============================================
T-1    Resource estimates of the plan per unit             output port 2,703 COMB per output against
                                                           1,300, register port and counters 3,581
                                                           against 2,500, routers and crossbar 7,673
                                                           against 6,000 (runs/a01-area, hierarchical
                                                           synthesis); the receiver is inside its 1,100
T-2    Logic against the plan                              71,036 TRELLIS_COMB against the plan's 50,800
                                                           LUTs; it packs into the device at 84.9 %,
                                                           under the 85 % working figure
                                                           (runs/r09-release, commit 222e8f3)
T-3    Whole slice placed and routed on four seeds, the    every seed places, but none finished routing:
       committed seed and one other meeting every clock    router1 still had 71,411 to 258,970 of about
                                                           309,200 arcs after about 9,000 s on the final
                                                           netlist, and the placement estimates were 47.7
                                                           to 53.1 MHz for core_clk and 66.8 to 80.0 MHz
                                                           for mac_tx_clk (runs/r09-release). At 85 %
                                                           logic the legaliser moves cells far from their
                                                           global positions. r07 without the Ethernet
                                                           side is the last routed release, and the slice
                                                           needs logic nearer r07's 79 %
T-4    Every unit alone a third faster than its clock      the receiver's sclk reaches 164.37 MHz on seed
                                                           1 against 167 (174.03 and 169.15 on seeds 2
                                                           and 3), through eight LUT levels of the 8b/10b
                                                           decoder's rule check, which 2f32ae3 made
                                                           smaller (runs/ooc, section 11)
=====  ==================================================  ==============================================

The estimates are not cut targets of the specification, so the design is not
reduced to meet them. They are listed because the whole design must still fit
and close on the device.

3 Weaknesses
============

=====  =========================================================================================
Item   Weakness and reason
=====  =========================================================================================
W-1    A core reset restarts the transmit slot grid on a core_clk edge whose phase against the
       link partners' symbol grid is a multiple of 4 ns, so a path's latency can move by up to
       16 ns across core resets. It stays inside the one-symbol limit. A relink keeps it to the
       bit.
W-2    The phase-detect thresholds (PHASE_EDGE_BIT_LEFT and RIGHT) are set for the simulation
       models. On the device they must follow the routed loop delay of each phase pad, which
       nextpnr does not report, so the hardware margin of the gearing phase decision is unchecked.
W-3    The EHXPLLL phase settings use CPHASE = DIV - 1 as zero phase. The convention was not
       confirmed against the device documentation. The bring-up measurement and the time-base
       crossing absorb a static offset.
W-4    The primitive models' bit order (IDDRX2F Q0 and ODDRX2F D0 first in time) and latencies are
       stated in each model. The technical note text confirming the bit order was not found.
W-5    Verilator has no X, so the edge uncertainty that the link partners drive as X is replaced
       by random levels in Verilator runs. Icarus keeps the X.
W-6    Every 64-bit counter shares one high-word snapshot register, so the host must read a
       counter's high word before the low word of another 64-bit counter.
W-7    nextpnr accepts an LVDS output on a pad that is not a true-LVDS A pad. The project's pin
       check enforces the rule instead.
W-8    While the core is in reset a transmitter holds its pad low instead of sending K28.5,
       because the slot grid that places whole symbols exists only in the core.
W-9    nextpnr models no clock-network skew on this device, so its hold check covers data paths
       only. The sclk and core_clk tree skew behind the mid-edge handoffs is bounded by the 4 ns
       crossing bound, not by a hold analysis.
W-10   router2 diverged on all four seeds of one netlist (runs/r05-router2-seeds) and on the one
       whole-slice seed it was tried on (runs/r09-release), so the flow uses router1.
W-11   The coverage runs use the default divider start, so the gearing retry path is covered only
       by the random-start runs, which are not part of the coverage figure.
W-12   The RGMII receive delay (DELAY_TAPS) is 0, because nextpnr does not report the clock
       network's insertion from the RXC pin to the IOLOGIC. It must be set from a board
       measurement or the vendor's static timing (External Interface Timing, section 5.1).
W-13   The RGMII transmit launch is edge aligned and relies on the PHY's internal TXC delay. With
       the assumed figures the setup margin is 100 ps at the low end of that delay (External
       Interface Timing, section 5.2). No output delay on TXC is built.
W-14   The destination-address table is write-only, so the host cannot read back an entry.
W-15   The PLL model drops LOCK 80 to 160 ns after the reference stops and locks 5 µs after
       it returns. These figures are the model's own, and the device's lock-loss behaviour was
       not checked.
W-16   The domains case places its first-cycle accesses from internal reset probes (reg_rst and
       each port's rx_rst), so it needs the RTL probes and does not run on the netlist. It does
       not test that a transfer already under way when a reset ends is ignored.
W-17   The model cannot decide some Ethernet checks to the slot or cycle near a disturbance, and
       skips them with a count in the record: 2 in ethload and 2,466 in resets20 (runs/s02).
       In the same runs 486 of 1,097 and 8,450 of 12,312 queue admissions are judged only by the
       accounting check, not by the fill bound.
W-18   Three changes of the area round rest on conditions that hold by construction but are
       stated only in comments, not asserted: the delay reader's shared pointer incrementer
       (the scheduler takes a frame only while none is open), the receiver's shared mod-20 unit
       (two stages never mark a first symbol in the same cycle) and its delay record (a good
       frame ends at least six bytes after its last stamp byte).
W-19   The error-injection decoder of the output ports is shared by all twelve outputs and its
       mask reaches every delay-line write port in one core_clk cycle. It is a test path driven
       from a quasi-static register, timed as an ordinary path.
W-20   The register read mux runs from the bus address out to the status of every unit and back
       to the answer register in one core_clk cycle. On the placed slice it is the worst
       core_clk path by the estimate of runs/r09-release (21.0 ns against 16). Sampling the
       status in every cycle did not shorten it, because the samples were placed beside their
       sources.
W-21   For ten core_clk cycles after a core reset the router's beat RAM returns beats from
       before the reset. Their valid bits are cleared, but the lane's data and status are
       undefined then (x in Icarus, which an independent comparison found). Nothing downstream
       reads them without valid.
W-22   Yosys 0.69 crashed with a segmentation fault in opt_clean on the router's beat RAM while
       its write shared an always block with reset logic. The write has its own block now, and
       the cause inside Yosys was not looked into.
W-23   The counter rows of flow/floorplan.py find the counter flip-flops by instance name and by
       their LSR nets. The script stops the run when it does not find exactly 24 such sets, so a
       renamed net fails loudly rather than silently unplacing the rows.
=====  =========================================================================================
