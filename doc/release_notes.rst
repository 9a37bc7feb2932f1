=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Release Notes
-------------------------------------------------------

1 Release 1.1
=============

Release 1.1 adds hitless path remapping. A new configuration is written into a
shadow bank of the path tables and output settings and swapped at once or at a
programmed local-count time, and a remap that follows the procedure loses and
delays no frame (Slice Specification, section 16, and First-Board Bring-Up
Guide, section 3.5). VERSION reads 0x00010001.

The candidate RTL is that of 2887418, and its netlist that of f375867, on which
the release run of section 1.2 ran. No seed of that run, or of the runs of
ad73859, 7309b24 and 2887418 before it, finished routing inside the limit of
10,800 s, so release 1.1 is not closed on the full device and this commit is a
candidate, not a release. Its simulation runs all pass.

1.1 Changes Since Release 1.0
-----------------------------

The changes are given in the following table.

==========================================================  ==================================  ==========================
Change                                                      Effect                              Commits
==========================================================  ==================================  ==========================
Shadow bank of every output's enable, source, mode and L,   remap without a hit, each frame     7e7ad51, 3dcfe86, 21f8b71,
swap at once or at SWAP_TIME, bank bit on every lane beat,  routed, selected and timed under    003c979, 44e58b8
swap marker at the crossbar, selection across a swap,       one configuration
start accepted in the cycle after an end
Bank protection with a refused-write count, swap_pending,   the host sees the swap complete     21f8b71, 003c979
swap_armed, SWAP_LAST, remap counters per output            and every frame lost or held
Remap in the reference model, cases remap (CI) and          every frame across 25 swaps         1996ccf, 3aa6af1, ac94d02,
remapfull (sim-full), latency check per frame's bank        predicted and checked               95b2b14, 3a76f94
Unit testbenches of the swap in the router, crossbar,       each case of section 16.8 that a    82bc42a to ad73859,
output port and register file, planted faults m18 and m19   unit can show                       433edb2, f19f428, 9379922
Phase detector takes each word one sclk stage later, only   run update 6 LUT levels instead of  81c379c
its pad stage held beside the pad                           10, placed wire length back to the
                                                            range of 4d8d379
Release run stops a seed after PNR_LIMIT and makes its      a release record without hand-run   5cdcdc4, 3a33387, 0aed70c
whole record, make area                                     stages                              4a2630a
Status LEDs, IRQ_N and both PHY reset pins cleared by the   a lock loss sets these pins as      563861a, 7309b24
falling PLL lock                                            RESET_N does
Receive FIFO injection arm from a core_clk flop, DELAYF     no logic glitch reaches the first   563861a, 9584fab
limit flags and RXC loss flag synchronized one by one       flop of a synchronizer
Parity error in an address word counted as a parity drop    port counters 13 and 11 for every   563861a
whatever the lookup gives                                   frame read with bad parity
Synchronizer check of the packed netlist in CI (make        logic in front of a synchronizer    a662863, 1333fcc, 59c6c17
syncs)                                                      fails on every change
Lock-loss checks at the pins, cases pllstatus, pllphy and   each of these faults fails its      a66614d to 9e0311b,
ethaddr, forwarder unit test address                        test before the change              f34e12e
Link and output unit registers picked inside each unit      mean placed wire of seeds 1 to 5    4bece04, 2887418
before the unit, delay-line injection mask folded into      4.0 % shorter, committed seed 4
each output's write data
Case readback (CI), every link and output unit register     a unit or register mixed up in the  a103883, b5fb607,
of both banks written and read back                         read path fails the case            6c9193e
Carry map for even-width adders with a constant             475 of 577 feed-in cells gone,      0b2659c, f375867
carry-in and BI, committed seed 1 from eight placements     852 TRELLIS_COMB fewer
Slice Specification T_rx and mode-0 latency range           0.4 to 2.6 ns and L - 2.6 ns, the   e439255
                                                            range of the simulation models
==========================================================  ==================================  ==========================

1.2 Figures
-----------

The figures of the candidate are given in the following table. Place and route
is `make release` in a clean clone of f375867, the netlist case the release
flow's netlist stage in another clean clone of f375867, and the RTL simulation
the release flow's simulation stages in two clean clones of 2887418, which has
the same RTL, each with an empty build folder and an empty HOME
(runs/r23-release, runs/s16-netlist-simulation and runs/s15-release-simulation).

================================  ==============================================  ============================
Figure                            Value                                           Run
================================  ==============================================  ============================
Committed seed (1), every clock   not routed: stopped after 10,800 s with         r23
                                  16,246 arcs left in the router's queue
Other seeds                       none finished, 26,317 to 56,092 arcs left       r23
                                  at the stop
Placed wire of seeds 1 to 8       620,421 to 661,451 tile lengths, mean of        r22, r23
                                  seeds 1 to 8 1.5 % above 2887418
Packed logic                      67,002 TRELLIS_COMB (80.1 %), 48,709            r23
                                  TRELLIS_FF, 166 DP16KD
Router units                      6,540 COMB against 6,300 before, 3.8 % of the   a04, a03
                                  tenth allowed
Top-level cases                   33 of 33 passed, remap, remapfull, pllstatus,   s15, sim-full
                                  pllphy, ethaddr and readback included
Remaps                            remapfull: 22 timed swaps, 75,379 model and     s15, sim-full
                                  1,358 latency checks, the 3 lost starts of the
                                  swap inside a 2,048-byte frame counted as
                                  predicted; remap: 899 and 845 checks, 2
                                  refused requests counted
Full-length resets                resets20 207,216 model and 4,225 latency        s15, sim-full
                                  checks, worst relink 125.3 µs
Unit testbenches                  every unit passed, the swap benches, the        s15, units
                                  forwarder's address test and the detector
                                  cases included; 10 of 10 planted check
                                  violations caught
Line coverage                     95.4 % of 3,059 lines                           s15, cov
Four-state reset run              244,218 samples, no unknown value               s15, xcheck
Synthesized netlist               smoke case, 235 model and 127 latency checks    s16, netlist
Synchronizer check                25,990 crossing items, 0 failed                 CI dry runs of s15
Planted faults in CI              15 of 15 caught, m18 and m19 by case remap      CI dry runs of s15
================================  ==============================================  ============================

1.3 Known Issues Fixed
----------------------

The entries below left the Known Issues list in this release. They are given
in the following table.

=====  ==============================================================  ==========================
Item   Fix                                                             Commits
=====  ==============================================================  ==========================
B-1    hitless remapping with a shadow path table is built and tested  21f8b71 to ad73859
=====  ==============================================================  ==========================

1.4 Known Issues Open
---------------------

W-58 keeps the remaining weakness of the routing time and crossing row 6, and
W-59 to W-66 list the remap's weaknesses. W-67 to W-71 list the weaknesses
found with the lock-loss, synchronizer and parity changes, and W-72 and W-73
those of case readback and of the shared injection decodes, and W-74 the
static placer's change of placement with the cores it runs on. T-4 states that
release 1.1 does not route on the full device after three changes aimed at the
routing, with its best figure and what limits it.


2 Release 1.0
=============

Release 1.0 is the first image of the slice for a board. It switches IQ
frames cut-through between twelve 500 Mb/s 8b/10b LVDS links, holds every path
at its programmed latency through a 16 KiB SECDED delay line per output,
inserts control and timing traffic from two RGMII ports into the link gaps
with the residence time of timing messages, and is configured over SPI. VERSION
reads 0x00010000, and the bitstream's user code names the commit it was built
from (Interface Specification, section 3.6).

The release commit is 7bd806a. Its RTL, constraints and flow are those of the
release run of section 2.2. Later commits change documents, run records, the
committed seed, which moved from 4 to 5 because seed 4 did not finish routing
in that run (known issue W-58), and test code and simulation models only.
Hitless remapping is not part of this release.

2.1 Changes Since the Last Routed Netlist
-----------------------------------------

The last routed netlist before this release was that of 9106114
(runs/r12-release). The changes are given in the following table.

==========================================================  ==================================  ==========================
Change                                                      Effect                              Commits
==========================================================  ==================================  ==========================
Gearing phase decided from the toggle edge against an sclk  decision independent of the phase   1430759, 09bbd85, 4023bc8,
reference edge through the same pad, PHASE register         pads' loop delay, window movable    bf5d9fd
                                                            by register
Each edge run placed on its mean position over 64 edges,    no late bring-up under pad jitter,  d996d14, 13da047
the decision pipelined over four sclk cycles, a 400-cycle   sclk_mid two LUT levels deep, two
measurement limit, status toggle field giving the class     broken runs per measurement
RGMII receive delay through a DELAYF per input, starting    capture edge compensated by the     572ab5d, ca40f3c
at the 39 taps of SCLK_CENTERED, moved by ETH_DELAY         device, settable on the board
RGMII receive CRC from a fabric register, SFD found in      receive-clock margin, no            3cf40bc, e9fe07b, 5339fc9
either nibble pairing, registers without enables or LSRs    dependence on the IDDRX1F pairing
of their own
Receive FIFO reset held until its write side is seen in     frames received when RXC starts     5147278
reset                                                       after the core reset
Transmitter takes the MAC reset from its registered copy    MAC reset one mac_tx_clk cycle      fa49372
                                                            earlier, one head length source
TXC output delay as a build setting (TXC_DELAY_TAPS)        a PHY without TXC delay can be      53be0f1
                                                            served
Destination-address table read back, VERSION 1.0, user      host read-back, build               0eada51, 8e494e5, d663c75
code in the bitstream                                       identification
Crossing check per endpoint from the routed SDF, reset      every crossing bounded on its own   91b659e, 10bba92
assertions against bounds of their own
Simulation checks of the conditions the shared reader,      each stops on a planted violation   39c4555
receiver and router logic rest on
New cases phases, ethshort and ethcut, 13 planted faults    more of the Ethernet logic and      fb9d6eb, 0d9f5f1, 78e0a26
in CI                                                       bring-up exercised                  to 0186708
Pin and bank plan checked against the device database,      hand-off documents                  a341a9b, be33e08, be81069
bring-up guide, floorplan, release notes
Bring-up beside each phase pad in a floorplan box, edge     sclk closes on every finished seed  de8b5e7, b0810ea
position registered one stage beside the pad
Phase pad ignored for 15 sclk cycles after the switch to    no retry with a clean pad           b0810ea
the toggle, found_valid registered ahead of its
synchronizer
Core reset copy, port hold and RXC loss each with a         receive reset asserts with          47973a6, bd6c54a
synchronizer of their own into RXC, receiver held with the  core_clk stopped, no frame starts
FIFO write side                                             into a FIFO in reset
Model restart bound from the arbiter's pace, link outages   ethcutsat passes, 1,462 fewer       f161e1b, 7c5ede0, 6f17471
and queue admissions logged by the testbench                undecided checks in resets20
Model checks the continuation fragments of a frame that     resets20 decided across the longer  b4c144e
started while its sink was held                             side-reset outage
IDDRX2F model carries each delayed pad change in a lane of  Verilator keeps every pad change    28f61cb
its own
Committed tests of the counter block and the router after   design review C-8 to C-10, R-9 to   d0a5855, daaca5e, e43c6bb,
a reset, the bring-up retry, the receive reset release and  R-11 each shown by a test           a7554e9 to 58e9fcb,
the jitter rate                                                                                 e417446
==========================================================  ==================================  ==========================

2.2 Figures
-----------

The figures of release 1.0 are given in the following table. The release run
is `make release` in a clean clone of 7bd806a with an empty build folder
(runs/r16-release and runs/s12-release-simulation).

================================  ==============================================  ============================
Figure                            Value                                           Run
================================  ==============================================  ============================
Committed seed (5), every clock   met: core_clk 75.41, sclk 152.72 and 141.84,    r16, seed 5
                                  mac_tx_clk 151.17, RXC 147.75 and 163.72,
                                  reg_clk 157.78 MHz
Other seeds                       seeds 2 and 3 meet every clock, seeds 1 and 4   r16
                                  had not finished routing after 8,700 s
Hold and minimum delay            no violation on any finished seed               r16
Crossing check                    every endpoint of every finished seed inside    r16
                                  its bound, 25,068 items on 38 rows
Packed logic                      65,517 TRELLIS_COMB (78 %), 47,534 TRELLIS_FF,  r16, seed 5
                                  166 DP16KD
Bitstream of seed 5               1,775,196 bytes, user code 0x7bd806a0, sha256   r16
                                  83602cc4...fc924d82 (whole in the run record)
Top-level cases                   27 of 27 passed                                 s12, sim-full
Full-length resets                resets20 207,181 model and 4,225 latency        s12, sim-full
                                  checks passed, 920 checks skipped, worst
                                  relink 125.3 µs
Unit testbenches                  every unit passed, tb_bringup_review and the    s12, units
                                  detector cases included; 8 of 8 planted check
                                  violations caught
Lock path into sclk_mid           2 LUT levels on each side                       s12, make depth
Late bring-ups under jitter       none of 80,000 with 400 ps of pad jitter        s11, tb_jitter_rate
Line coverage                     95.2 % of 2,906 lines                           s12, cov
Four-state reset run              244,227 samples, no unknown value               s12, xcheck
Synthesized netlist               smoke case, 235 model and 127 latency checks    s12, netlist
Planted faults in CI              13 of 13 caught                                 s12, CI dry run
Units alone                       every changed unit a third above its clocks     runs/ooc, sections 16 to
                                                                                  18
================================  ==============================================  ============================

2.3 Known Issues Fixed
----------------------

The entries below left the Known Issues list in this release. They are given
in the following table.

=====  ==============================================================  ==========================
Item   Fix                                                             Commits
=====  ==============================================================  ==========================
B-2    the Slice Specification says the slice offers no reset of       d663c75
       reg_clk alone, and why
W-14   the destination-address table reads back                        0eada51, 8e494e5
W-18   the shared pointer incrementer, the shared mod-20 unit and the  39c4555
       delay record are simulation checks
W-24   no delay-line read in the word's write cycle is a simulation    39c4555
       check
W-25   the reader's use of the end-record fields and the held release  39c4555
       time are simulation checks
W-29   a beat marked as both start and end stops the simulation        39c4555
W-34   the crossing check bounds every endpoint, reset assertions      91b659e, 10bba92
       against bounds of their own
W-36   a preamble-only burst after a MAC reset is checked as a cut     0d9f5f1
       frame by the model and the MAC testbench
W-37   frames under 64 bytes from a link are dropped and counted by    0d9f5f1
       the reassembly, and the transmitter's length flags are tested
       with frames of 1 to 63 bytes in the MAC testbench
W-41   the model bounds the first frame after a MAC reset from the     f161e1b
       transmit arbiter's pace, and ethcutsat passes
R-9    the switch from the reference to the toggle no longer causes a  b0810ea
       retry (W-50)
W-51   no late bring-up under pad jitter with each run on its mean     d996d14
       position (tb_bringup_review passes, runs/s11-phase-mean-
       position)
W-52   the IDDRX2F model keeps pad changes closer together than its    28f61cb
       delay in Verilator
W-53   sclk_mid is two LUT levels from its flops (tb_lock_depth, run   d996d14
       by make test)
W-56   the clock unit runner runs every test before it fails           b80e8c9
T-3    every seed of the release run of 4d8d379 met every clock,       de8b5e7, b0810ea
       after the bring-up box and the registered edge position
       (runs/r15-release); on 7bd806a every finished seed does
       (runs/r16-release)
=====  ==============================================================  ==========================

2.4 Known Issues Open
---------------------

The open entries are listed in the Known Issues document, grouped by what they
ask of the board team: the first-board measurements (gearing phase window,
PLL zero phase, primitive bit order, RGMII receive and transmit timing, PLL
lock behaviour, LVCMOS25 drive), the rules for the board and the host, and
the verification and tool limits. The First-Board Bring-Up Guide gives each
measurement.
