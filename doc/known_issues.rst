=====================================
cenote-fhs Known Issues
=====================================

Every missed target, failing test, part not yet built and weakness found is
listed here with its reason. The README names the commit these entries describe.
Entries fixed in a release leave this list and are named in the Release Notes.
The weaknesses are grouped by what they ask of the board team.

1 Parts Not Built
=================

Every part of the specification is built in this release. Hitless path
remapping, the last part listed here in release 1.0, is built and tested
(Release Notes, release 1.1).

2 Targets Not Met
=================

The figures below name the run that produced them.

=====  ==================================================  ==============================================
Item   Target                                              Best figure and limit
=====  ==================================================  ==============================================
T-1    Resource estimates of the plan per unit             output port 2,519 COMB per output against
                                                           1,300, register file and counter block 5,711
                                                           against 2,500, routers and crossbar 9,293
                                                           against 6,000 (runs/a04-remap-area,
                                                           hierarchical synthesis of the remap RTL); the
                                                           receiver is inside its 1,100 at 773
T-2    Logic against the plan                              67,002 TRELLIS_COMB against the plan's 50,800
                                                           LUTs; it packs into the device at 80.1 %
                                                           (runs/r23-release, f375867)
T-4    Release 1.1 on the full device, the committed seed  Three changes aimed at the routing have each
       and one other meeting every clock                   been measured in a release run, and no seed
                                                           finished routing within 10,800 s in any of
                                                           them: the detector with only its pad stage
                                                           beside the pad (ad73859, runs/r18-release), the
                                                           read path picked inside each unit with the
                                                           injection masks folded into the write data
                                                           (2887418, runs/r21-release), and the carry map
                                                           without feed-in cells, 852 TRELLIS_COMB fewer,
                                                           with the committed seed chosen from eight
                                                           placements (f375867, runs/r23-release). The
                                                           best figure is 15,849 arcs left on seed 4 of
                                                           2887418. On f375867 the committed seed 1 had
                                                           16,246 arcs left and seeds 2, 4, 7 and 8 had
                                                           26,317 to 56,092. The limit is router1's time
                                                           on this placement of an 80 % filled device. The
                                                           hot tiles sit in block RAM rows 21 and 22 by the
                                                           RGMII FIFO RAMs, and the placer's scatter across
                                                           seeds of one netlist (about 40k tile lengths)
                                                           exceeds what either of the last two changes
                                                           took off. So there is no routed clock, hold,
                                                           crossing or bitstream figure for release 1.1.
                                                           Not taken up: the distributed-RAM read path (427
                                                           TRELLIS_COMB, runs/r20-routing-load) and the 75
                                                           carry feed-outs (150, runs/r22-carry-feed-ins).
=====  ==================================================  ==============================================

The estimates of T-1 and T-2 are not cut targets of the specification, so the
design is not reduced to meet them. They are listed because the whole design
must still fit and close on the device.

3 First-Board Measurements
==========================

Each entry below rests on a device figure or convention that no document or
tool on hand gives, so the first board must measure it. The First-Board
Bring-Up Guide gives each measurement and the register or build setting that
changes it.

The entries are given in the following table.

=====  =========================================================================================
Item   Weakness and reason
=====  =========================================================================================
W-2    The gearing phase decision no longer depends on the phase pads' loop delay, but on the
       launch skew of core_clk against sclk at each pad's mux, which has no figure because
       nextpnr reports no clock-network delay and the database holds none. The window
       (PHASE_WINDOW_LEFT and RIGHT, 7) assumes that sclk reaches the fabric 0 to 2 ns after
       core_clk, after the route difference of the two launch flops, and must be checked on the
       first board. The PHASE register offsets move it in 2 ns steps without a rebuild (Clock
       and Reset Plan, section 3.3). An offset sweep cannot tell a window on the late phase from
       the wanted one, because both give a stable edge bit, so the board check also needs
       error-free links under load.
W-3    The EHXPLLL phase settings use CPHASE = DIV - 1 as zero phase. No device document found
       confirms it (External Interface Timing, section 6). The bring-up measurement and the
       time-base crossing absorb a static offset, and the bring-up guide lists the check for the
       first board.
W-4    The primitive models' bit order (IDDRX2F Q0 and ODDRX2F D0 first in time, ODDRX1F D0 on
       the rising edge) is stated in each model, and no device document found confirms it
       (External Interface Timing, section 6). A wrong order shows on the first board as links
       that never align; the bring-up guide lists the check. The RGMII receiver does not depend
       on the IDDRX1F pairing, because it finds the SFD in either nibble pairing.
W-12   The RGMII receive delay starts at the 39 taps that nextpnr writes for SCLK_CENTERED,
       but nextpnr does not report the RXC insertion it stands for, and the data sheet's
       pin-level figures were not found. The delay must be centred on the board through
       ETH_DELAY, and the ingress stamp does not follow moved taps, so the host adds them to
       its ingress latency (External Interface Timing, sections 5.2 and 5.3).
W-13   The RGMII transmit launch is edge aligned and relies on the PHY's internal TXC delay. With
       the assumed PHY figures both sides keep 266 ps (External Interface Timing, section 5.4).
       The TXC output delay for a PHY without that delay (TXC_DELAY_TAPS 80) packs, but no
       testbench PHY for it exists, so it was not simulated.
W-15   The PLL model drops LOCK 80 to 160 ns after the reference stops and locks 5 µs after
       it returns. These figures are the model's own, and the device's lock-loss behaviour was
       not checked.
W-42   The LVCMOS25 outputs (RGMII transmit, phase pads) run at the device's default drive,
       because nextpnr sets DRIVE only on 3.3 V pins. The board team must check the RGMII
       transmit edges against the PHY (Pin and Bank Plan, section 2).
W-57   The phase detector places each run on its mean position over 64 edges, which keeps the
       decision half a bit from its class boundaries while the reference and the toggle see one
       edge spread (Clock and Reset Plan, section 3.3). Jitter that only one launch clock
       carries, core_clk against sclk, moves that run's mean by up to half a bit where its edge
       sits at a sampling point, and is not modelled. The measured rate is the IDDRX2F model's
       (no late bring-up in 80,000, runs/s11-phase-mean-position), and the bound of 6.4 x 10^-9
       per measurement assumes independent edges, where the model's LFSR correlates successive
       ones. The reference and toggle runs lie about 1.1 µs apart, so a pad delay that drifts
       between them enters the difference whole. Outside the window the mean-position rule
       tends to take the late phase steadily rather than now and then, so a wrong window can
       show as a steady class in the PHASE status, and only the link checks of the bring-up
       guide find it (argued, not simulated). The first board reads the PHASE status over many side resets, where the
       toggle bit less the reference bit less the window must stay in one class.
=====  =========================================================================================

4 Rules for the Board and the Host
==================================

The entries below are lasting properties of this release that the board design
or the host software must follow.

The entries are given in the following table.

=====  =========================================================================================
Item   Weakness and reason
=====  =========================================================================================
W-1    A core reset restarts the transmit slot grid on a core_clk edge whose phase against the
       link partners' symbol grid is a multiple of 4 ns, so a path's latency can move by up to
       16 ns across core resets. It stays inside the one-symbol limit. A relink keeps it to the
       bit.
W-6    Every 64-bit counter shares one high-word snapshot register, so the host must read a
       counter's high word before the low word of another 64-bit counter.
W-7    nextpnr accepts an LVDS output on a pad that is not a true-LVDS A pad. The project's pin
       check enforces the rule instead.
W-8    While the core is in reset a transmitter holds its pad low instead of sending K28.5,
       because the slot grid that places whole symbols exists only in the core.
W-20   The register read takes three core_clk steps (address decode, unit fields and words,
       answer), because the one-cycle read mux ran from the bus address out to the status of
       every unit and back (21.0 ns against 16 in runs/r09-release). Each step still carries
       status from anywhere on the die to one register, so it stays among the long core_clk
       paths. A register that changes every cycle (the local count) is sampled one cycle and
       answered two cycles later than before.
W-43   The link receive pairs need 100 ohm board resistors at the slice's pins, because the
       build leaves the on-chip differential resistor off (Pin and Bank Plan). DIFFRESISTOR=100
       in the constraints would replace them and is not used.
=====  =========================================================================================

5 Verification and Tool Limits
==============================

The entries below ask nothing of the board team. They record what the
verification and the implementation flow do not show.

The entries are given in the following table.

=====  =========================================================================================
Item   Weakness and reason
=====  =========================================================================================
W-5    Verilator has no X, so the edge uncertainty that the link partners drive as X is replaced
       by random levels in Verilator runs. Icarus keeps the X.
W-9    nextpnr models no clock-network skew on this device, and no insertion figure for either
       tree was found. The crossing check therefore allows the clock plan's 4 ns for tree skew
       on both the setup and the hold side of the mid-edge handoffs and requires their sclk_mid
       enables (Clock and Reset Plan, section 4). The allowance is not a device figure.
W-10   router2 diverged on all four seeds of one netlist (runs/r05-router2-seeds) and on the one
       whole-slice seed it was tried on (runs/r09-release), so the flow uses router1.
W-11   Line coverage now includes random divider-start runs of smoke, resets3 and domains, but
       they add no line: the divider model's seed is fixed and its first skews repeat the
       default start in CI-length cases. The bring-up lines for a retry after a failed
       measurement, for side_fail and for phase_error are reached only by the clock unit
       testbench, which is not part of the coverage figure.
W-16   The domains case places its first-cycle accesses from internal reset probes (reg_rst and
       each port's rx_rst), so it needs the RTL probes and does not run on the netlist. The rule
       that a transfer under way when the reg_clk reset ends is ignored is tested in the
       register unit testbench only.
W-17   The testbench logs each link's loss of alignment, each side's transmit sclk reset, the
       windows in which each sink does not decode, and every queue admission with the free count
       it compared. From these the model decides all 12,312 queue admissions of resets20 and all
       1,097 of ethload, and runs the fragment rule of a frame through a sink's window. In
       resets20 of the release run of ad73859 (runs/s13-release-simulation, 207,216 model checks
       passed, none failed) it still skips 914 checks, against 920 in
       runs/s12-release-simulation: 828 fragment records of frames whose first fragment fell
       into a sink's window, so that their slots and correction field cannot be placed, 48
       first-fragment deadlines behind such a frame, and 38 fragment trains cut, broken or left
       open. remapfull skips 101 of the same kinds (75, 11 and 6) and 9 first frames after a MAC
       reset that are not surely in the transmit FIFO. Two control frames that started while
       their sink was held are decided from their continuation fragments. Only the next frame of
       the queue is matched to such fragments, so a frame wholly unseen between the two would
       leave them skipped, and that branch and its failure were not reached by any log or test.
       The transmit outage after a side reset is 6.6 µs long with the 64-edge phase decision,
       against 3.3 µs before. A sink decodes again only after three commas on one symbol
       boundary, which took up to 34 µs after the transmitter's sclk reset was released (segment
       0, output 2, runs/s10), and fragments in that time are not judged. The free count is
       checked against the fill bounds only where they are defined, which excludes the recovery
       after a side reset, and the copy start's latest bound can lie tens of microseconds late
       where the receive FIFO may have held a frame. ethcut skips 51 checks in the release run,
       the restarts after a MAC reset that only an upper bound decides (W-55).
W-19   The error-injection decoder of the output ports is shared by all twelve outputs and its
       mask reaches every delay-line write port in one core_clk cycle. It is a test path driven
       from a quasi-static register, timed as an ordinary path.
W-21   For ten core_clk cycles after a core reset the router's beat RAM returns beats from
       before the reset. Their valid bits are cleared, but the lane's data and status are
       undefined then (x in Icarus). Nothing downstream reads them without valid, and
       tb_router_resets shows no stale valid beat in 1,000 resets. After a one-cycle reset a
       crossbar output can also show sop or eop with valid low for one cycle (7 of 1,000
       resets), because its middle stage keeps those bits. The delay writer reads them only
       with valid.
W-22   Yosys 0.69 crashed with a segmentation fault in opt_clean on the router's beat RAM while
       its write shared an always block with reset logic. The write has its own block now, and
       the cause inside Yosys was not looked into.
W-23   The 72 core reset copies and 5 MAC reset copies of fhs_core and each RGMII
       transmitter's full-reset synchronizer are kept apart by a setattr in flow/synth.ys that selects
       registers marked local_copy. The MAC reset copies of a50d38a, written as one five-bit
       register in one always block, were merged into one flip-flop all the same; written
       one block per bit, as the core copies are, they stay apart. Why the keep did not hold
       was not looked into. scripts/check_copies.py counts the flip-flops of every copy
       register in the synthesized netlist in CI, and it failed on the a50d38a netlist.
       Yosys merges the second core reset synchronizer stage into the copy of Ethernet port
       0's receiver, which so also drives the 21 loads left on the common net. Both are equal
       in every cycle.
W-26   select_add (the receiver's two time adders) instantiates CCU2C cells in synthesis only.
       Simulation, lint, coverage and the mutants see its plain sum; the cell form is covered
       by the proof in tests/flow/test_select_add.py and by the netlist smoke case. Its first
       cell's carry input is tied to zero by Yosys, so nextpnr packs a feed-in cell in front of
       one of the two chains, because scripts/trim_carry.py unhooks a constant carry input only
       when the bottom half's LUT4 output is 0 whatever its inputs (two TRELLIS_COMB per
       receiver).
W-27   The gear centres a run that reaches the top of the tap range only when the run ends at
       tap 127, but with a sweep step of four the last tested tap is 124, so that case never
       occurs. The behaviour is kept as it was; changing it would change the chosen tap.
W-28   The slot grid stores its phase as the lead of the pin time, which relies on the lead
       staying within 19 to 23 ns. That holds for FHS_FIRST_SLOT_NS of 60 and must be checked
       again if that value changes.
W-30   tb_link_rx raises relink_req with a non-blocking assignment right after a clock edge,
       so the RTL and a gate netlist of the receiver disagree by one cycle on delay_valid. The
       test does not depend on it.
W-31   The CRC step tables of the output ports are block RAM contents from an initial block.
       The synthesized contents are exercised only by the netlist smoke case.
W-32   Yosys warns "Drivers conflicting with a constant driver" on the loop variable of two
       clocked blocks in eth_fwd. The netlist smoke case passes, and the cause was not looked
       into.
W-33   Boxes for the RGMII ports' logic beside their pins stalled nextpnr's strict legaliser
       on most seeds: with both sides of each port on 11 of 20 seeds (runs/r10-release,
       section 4), and with the receive side alone, with or without its FIFO, on all eight
       seeds of e40f400 (runs/r11-release, section 3). nextpnr's static placer takes region
       constraints only in its legaliser, which searches at random around each cell's
       analytical position; why the search does not end was not found. The floorplan keeps
       the link boxes, the bring-up strips and each port FIFO's two block RAMs in the top RAM
       row beside its pins, which legalised on every seed tried; the MAC logic is left to the
       placer. A box for the counter block's logic, away from the ports, stalled the legaliser
       on two of three seeds of 9106114 (runs/r12-release, section 2).
W-35   The time base registers its midway mark from the core toggle sampled two cycles before,
       which relies on mac_tx_clk being exactly twice core_clk from the same PLL. Around a core
       reset the first reload of mac_time comes one core_clk cycle late and one extra reload
       follows the last toggle, as the specification now says. The change removed a half-cycle
       path that had been placed 77 tiles long (6.38 ns against 4 on 855508c seed 1,
       runs/r10-release, section 2); no test runs the clocks at another ratio.
W-38   The port RAM stretches of the floorplan sit on RAM row 22, and each holds at least four
       RAM sites. Both were listed from nextpnr's device with a pre-place query; the floorplan
       test checks the stretches against the pins' columns in the device database, not the
       row or the sites.
W-39   The MAC unit testbench drove mac_rst with a zero-delay assignment at a mac_tx_clk edge,
       and Verilator then let one always block of rgmii_tx see the new value in one read and
       the old one in another, so the new pushing check stopped. The testbench now drives
       mac_rst 1 ps after the edge, as the synchronizer register that drives it in the slice
       does. The other testbenches were not searched for the same kind of drive.
W-40   A flip-flop whose LSR no other flip-flop shares, or a register on a receive clock, needs
       a logic tile whose flip-flops all share its clock and LSR, because nextpnr allows one of
       each per tile. Release 1.0 takes the receive CRC byte from a register and sets and clears
       the receive, FIFO, arbiter and output-port flags through their data inputs, and both
       receive clocks met on every finished seed of the release run (rgmii0_rxc 149.01 to 174.61
       MHz, rgmii1_rxc 151.88 to 165.18 MHz, runs/r13-release). Flip-flops whose reset three or
       fewer others share fell from 815 to 595 in the whole netlist; those left are mostly in
       the output ports' queue, reader, scheduler and writer.
W-44   The new simulation checks of the shared reader, receiver and router conditions hold only
       over the runs made and are absent from the netlist run. The check of no read of a word in
       its write cycle covers issued reads only, and the crossbar has no check of its own beyond
       the router's lane output.
W-45   The crossing check does not bound the DELAYF MOVE, LOADN and DIRECTION inputs of the link
       receivers and RGMII ports, which step the delay line on their own edge and are sampled by
       no clock; it lists them. The link gear's hand_valid, hand_tap and hand_aligned clear
       through an LSR on any sclk edge, E0 included, and whether side_ready gating covers that
       was not checked.
W-46   Of the planted faults, m11, m12, m15 and m16 are marked equivalent by argument in their
       note, not by a formal check. The control queue's drop of a frame whose header length was
       corrupted past the parity check is reached only through ethram's header injection, and no
       planted fault covers it.
W-47   The ETH_DELAY step count does not saturate, so a stuck limit flag would let it wrap, and
       it is right only if the limit flag settles within seven core_clk cycles of a direction
       change. The bitstream's user code holds 28 bits of the commit hash and names the commit
       at the time of make bit.
W-48   The top-level testbench has no RXC insertion, so the model's ingress window is shifted to
       (-5, +3] ns instead of the insertion being modelled; the RGMII delay load and move run in
       the MAC unit testbench only. The ingress stamp is biased by -25 ps from rounding.
       ethcut's preamble-only bursts depend on where its resets land, so a later timing change
       could stop producing them; the MAC unit testbench produces every cut length.
W-49   Found by reading the RGMII change, without a failing case: the transmitter gates
       rd_ready and pushing from the fhs_core reset copy through logic, whose timing only the
       routed run shows. The receive reset request that ORed a core_clk and a mac_tx_clk flop
       ahead of one synchronizer, and the receiver leaving reset before its FIFO write side
       (design review R-10), were fixed in bd6c54a.
W-50   Found with the phase decision: the route difference of the reference and toggle launch
       flops into the pad mux is not bounded, because no floorplan box holds them; the skew
       sweep of the clock unit testbench stays inside the window because the ECLKSYNCB model's
       insertion must stay below 2 ns; the top-level phases case has no pad jitter; and the
       2-bit offset crosses into sclk through plain flops, which is harmless when it is written
       before a side reset as the interface says. The retry after the switch to the toggle
       (design review R-9) and the combined found_valid were fixed in b0810ea.
W-54   The interface's counter map lists global strobe 9 as spare, but the counter block counts
       it into counter 393. The core ties that strobe to 0. The counter block's flush and read
       schedule, on which tb_counters' racing-read check and host-read timing rest, is
       described by no document.
W-55   The model's transmit restart bound rests on three constants taken from the RTL and probe
       runs (ARB_TURN_NS 160, TX_FIRST_START_NS 128, TX_IDLE_START_NS 232), not from the
       specification, which does not say when a commit counts across the asynchronous FIFO.
       33 of 48 restarts in ethcutsat and 51 of 64 in ethcut are checked only against an
       upper bound. A copy start's latest bound can run tens of microseconds late, and a sink's
       return to decoding after a transmitter restart, up to 34 µs in resets20, is not checked.
W-58   The run update of the phase detector was ten LUT levels deep in the synthesized slice of
       7bd806a and the worst sclk path of every finished seed of its release run (0.13 ns of
       slack on seed 3's sclk_left, runs/r16-release), and seeds 1 and 4 of that run did not
       finish routing. The slower routing came from holding the whole bring-up in the strips
       beside the phase pads, which made the placed wire length of the slice 3 % longer once the
       detector had doubled (runs/r17-routing, section 1). On 81c379c the run update is 6 LUT
       levels (make depth fails above 6), only the pad stage is held in the strips, and all five
       seeds met every clock, with the detector's latest arrival 0.4 to 1.5 ns before that of
       the worst sclk path. Seeds 1, 3, 4 and 5 spent 3,315 to 4,494 s in the router. Open: seed
       2 took 6,873 s (a pnr stage of 7,482 s, above the 3,196 to 5,699 s of 4d8d379), so one
       seed in five still routes slowly, for a reason not found. Seed 4 fails crossing row 6
       (the time-base toggle into the falling mac_tx_clk edge, 3.03 ns against 3.00 ns), because
       no region keeps those two flops together, and seed 5 has 0.06 ns left there. The new
       detector was compared with the old one only by a side-by-side simulation on 6,000 random
       word streams, whose bench is not committed. tb_jitter_rate was not run on 81c379c, so its
       80,000 bring-ups without a late one are those of d996d14 (runs/s11-phase-mean-position),
       which decides by the same rule one sclk cycle earlier.
W-59   The lost start of the writer (a start offered while a frame is open) and the crossbar's
       blanking of an old-bank start addressed to the output cannot happen in the slice, because
       the selector emits whole frames and hunts for the new bank. They are shown only by the
       crossbar and output port unit testbenches and by a simulation assertion at the top level,
       and no top-level case reaches them. The model does not predict them.
W-60   Remap events of one output reach the counter block one per cycle from a small backlog, so
       a read in the two cycles after a burst can miss its last events. This rests on lost
       starts of one output coming more than 12 cycles apart, which a simulation check flags
       when it fails, and tb_remap_counts shows three strobes of one cycle counted.
W-61   A held frame is counted only when it leaves more than 20 ns after its R. A frame whose R
       lies on the slot grid and leaves exactly one slot late is within one symbol and is not
       counted. Held frames are shown by the output port unit testbench only, because the remap
       case raises L on its RM-1 outputs to keep the 40 ns rule, and no top-level case has one.
W-62   swap_pending clears in the fifth cycle after the routers' old frames and the outputs'
       moves, a wait that lets the last old-bank header byte reach its writer. The margin is
       argued from the pipeline, not proven, and the model checks the clear only against a
       window (router end plus 800 ns) because the top-level cases read STATUS after it settles.
W-63   The model places a frame's first header byte on the router's cycle from the release 1.0
       runs, whose T_rx phases were all 0 mod 4 ns. For other phases its window may leave two
       cycles open. No top-level case places a frame inside that window, so the comparison's
       choice among permitted outcomes is exercised by the model's unit tests only. The remap
       generator places RM-1 and RM-2 frames by the testbench's epoch, and a change of that
       epoch would move them without an error (the model still checks what happens).
W-64   The drop alarm raised by a lost start (IRQ_STATUS bit 0) is not modelled, and no top-
       level case reads it after a remap that breaks the rule. The renumbering of a path on an
       unchanged source and a frame sent one frame early or late across the swap (a break of
       conditions 1 and 2 counted by link counter 9) have no top-level case. A shadow entry left
       enabled from two swaps ago, which the procedure's step 2 prevents, has none either.
W-65   The writer reads the bank for mode and L in the cycle before a frame's last header byte,
       which can be a gap cycle. It relies on the router and crossbar carrying the frame's bank
       in gap cycles, which the router and crossbar unit testbenches check, where the lane
       contract promises the bank only on beats. In the first ten cycles after a core reset the
       idle lane carries the bank input undelayed, which is 0 then.
W-66   In remapfull of the release run of ad73859 (runs/s13-release-simulation) the relink of
       link 6 at 1,307 µs, made in the same cycle as a side reset of the left side, realigned in
       912 µs, while every other relink of that case and of resets20 realigned in 108.6 to 125.3
       µs. It is inside the 10 ms of the specification, and its cause was not looked into.
W-67   Through a PLL lock loss the link transmit pads, the RGMII transmit pins (TXC, TXD and
       TX_CTL) and the phase pads keep their last level until the clocks return. Their DDR output
       cells and the flops in front of them run on the stopped clocks and take their resets only
       through those clocks, so TX_CTL can stay high while TXC is stopped. The transmitters
       reset within a few cycles of the clocks' return. Only the status LEDs, IRQ_N and the PHY
       reset pins are cleared by the lock itself, and no testbench checks the other pins
       through a lock loss.
W-68   The lock-loss checks of the testbench (cases pllstatus, pllphy and domains) use the PLL
       model's timing (W-15). Each case stops the reference once for 5 µs. A reference glitch too
       short to drop LOCK and a second loss during bring-up are not tested.
W-69   A frame with a parity error in an address word that finds every queue of its mask full
       counts as a parity drop at the port and also steps the queue-drop counter of each full
       queue (output counter 14). The specification does not say whether such a frame counts
       there, and no test checks that counter for it.
W-70   Slice Specification sections 14.3 and 14.4 say that the forwarder and the transmit
       arbiter check the FCS as they copy a frame, while section 14.6 and the RTL check it only
       where a frame enters the slice (RGMII receive and link reassembly). The forwarder and
       the arbiter check parity and length, and the forwarder unit testbench expects a frame
       with a broken FCS to pass unchanged.
W-71   The synchronizer check (make syncs) is structural. It does not show that a held value is
       held while it is sampled, that a synchronizer has its second flop, or that a bus sampled
       directly is gray coded. Its rows match synthesized cell names, so a renamed register
       fails the check until both crossing tables are edited. Its endpoints come from its own
       model of the packed cells rather than from nextpnr's timing data. It checks the delay
       path inside an I/O register only at the pad, and it places the read-side reset and chip
       select of a 36-bit block RAM on the read clock. It treats every LUT as logic, including a
       one-input inverter. No planted fault in tests/mutants exercises it, and its flow tests
       plant each kind of fault in small netlists instead. The routed crossing check passes over
       a cell that feeds itself, where this check stops.
W-72   Case readback tells the twelve link units apart only by the two bits it writes (enable
       and Ethernet port), so two links with the same pattern could swap read words unseen. It
       reads LINK_STATUS with aligned, tap and phase masked, LINK_DELAY unchecked and OUT_STATUS
       at 0, because no link line drives them, and its bank-1 latencies lie above SPAN to reach
       every bit. It assumes that bits outside the named fields read 0, which the Interface
       Specification states only for the address entries.
W-73   The delay lines share the group and place decodes of INJECT's bit number, which cross the
       die to all twelve outputs. Per-output decodes would take the bit when the injection is
       armed, which changes what a rewrite of INJECT during a pending injection does.
W-74   The static placer does not give the same placement for a seed on every run. Seed 8 of
       f375867 placed at 634,628 tile lengths on all cores and at 620,421 held to six cores
       (runs/r23-release), while seeds 1, 2, 4 and 7 matched. A committed seed chosen from
       placement runs is therefore sure of its placement only where the release run repeats it.
=====  =========================================================================================
