=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Design Review
-------------------------------------------------------

1 Findings
==========

Before any design work, concrete cases were worked through the architecture
and its budgets were recomputed. Every finding below was shown with a failing
case, and the architecture was changed. No requirement was eased. Findings
DR-1 to DR-11 come from that review and S-1 to S-3 from a second reading of the
changed architecture, whose rules are settled in the Slice Specification
(sections 7.3, 9.3 and 11.1). S-4 and S-5 were found by the first top-level
testbench runs. C-8 to C-10 belong to the move of the pending counter sums
and the router's beat delay into distributed RAM. C-8 and C-9 were settled
while that change was written, and C-10 was found by a reading of it by
someone who had not written it. The three-step register read, the transmit
resets per RGMII port, the core reset copies and the CRC step tables in block
RAM had one such reading each, with the register, MAC and output port unit
testbenches, the nineteen CI cases and a synthesis of the slice, and only the
transmit resets gave a finding (C-11). R-1 to R-5 come from an independent
reading of the gearing phase decision of 4023bc8 and its tests, fixed in
bf5d9fd, R-6 to R-8 from an independent reading of the RGMII receive and
transmit change, and R-9 from the runs made on bf5d9fd for the test table
below. R-10 to R-12 come from an independent reading of the detector stage of
b0810ea and the receive reset change of 47973a6, and R-10 and R-11 were fixed
in bd6c54a. R-12 was fixed in d996d14, which places each edge run on its mean
position, and R-13 to R-16 come from an independent reading of d996d14. R-14
was fixed in 28f61cb and R-13 and R-15 in 13da047. P-1 records a row of the
plan's reset table that the slice does not build. The findings are given in
the following table.

=====  ====================================================================================================================================  ========  ========================================================================================================================  =============================================================================================  ==========================================================================================
ID     Failing case                                                                                                                          Severity  Fix                                                                                                                       Test or run                                                                                    State
=====  ====================================================================================================================================  ========  ========================================================================================================================  =============================================================================================  ==========================================================================================
DR-1   After a divider reset a toggle sampled by sclk reads alike in both phases, so bring-up accepts either phase                           high      phase read to 2 ns through a looped-back pad and IDDRX2F, bring-up repeats until the wanted phase                         tb_bringup (twenty resets), resets3 and resets cases                                           passed; twenty resets with a random divider start passed at top level (24 slips)
DR-2   R >= V + H held at the scheduler, so a 40-byte fragment made a frame wait 42 ns                                                       high      all times referred to the pin, R >= V + H + P_OUT, fragments of at most 36 bytes                                          out_port test frag, dr2, late and load90 cases, rule_violation assertion                       passed; the late case first showed the floor 60 to 80 ns short, LAT_MIN raised to 1,680 ns
DR-3   A descriptor word per frame made 300 µs of 64-byte frames need 2,089 of 2,048 words                                                   medium    header word carries R, length and status are written back, 1,899 words                                                    dr3 case, out_port tests full and overfull                                                     passed
DR-4   A header double error or a truncated frame lost the reader's place                                                                    high      true length written back, header double error flushes to the next frame start                                             ramerrors and framing cases, out_port tests ded and trunc                                      passed
DR-5   T_rx rounded per frame moved single frames by a slot under wander                                                                     medium    T_rx is the aligned phase plus 20 ns per symbol, a relink keeps a phase within one bit                                    dr5 case, tb_link_rx wander and relink                                                         passed
DR-6   Release times on the loaded time base, so arming or a far-end restart blocked outputs                                                 high      local count never loaded, mode 1 waits for the offset, R beyond SPAN is a counted time error                              dr6 case, out_port tests linkcomp and bounds                                                   passed
DR-7   One bit error in a path entry or a control-frame buffer misrouted frames or was hidden                                                high      SECDED path entries, parity on the counter RAM, FCS end to end                                                            registers and ethram cases, tb_router, tb_secded, tb_regs parity                               passed
DR-8   A line error in a timing message from a link left with a valid recomputed FCS                                                         medium    every reassembled frame FCS-checked, correction updates the FCS incrementally                                             ethptp case (line and code errors in timing messages from a link)                              passed
DR-9   The Ethernet core side moved one byte per core_clk cycle, half of line rate                                                           medium    MAC FIFOs, queues and reassembly buffers move 16 bits per cycle                                                           ethrate case (both ports at line rate into free links)                                         passed
DR-10  A source change switched the lane in mid-frame and cut a frame                                                                        high      new source only between frames, new lane ignored up to its next start                                                     dr10 case, tb_router source changes                                                            passed
DR-11  MISO changed after the host's sampling edge at 12.5 MHz                                                                               medium    SCK at most 5 MHz, host setup budget stated                                                                               tb_regs sampling-phase sweep, every top-level case (host samples at the latest allowed point)  passed (MISO 41 to 60 ns after the falling edge)
S-1    A plain bring-up retry repeats the same wrong phase, because core_clk is exactly four edge-clock cycles                               high      after a wrong phase the divider is slipped one edge-clock cycle with CLKDIVF ALIGNWD                                      tb_bringup with a skew that always lands late, twenty resets with random skew                  passed in tb_bringup and at top level (24 slips in the twenty-reset run)
S-2    One line error in a launch stamp moves that frame's R and delays every frame behind it                                                high      a stamp more than one symbol from T_rx - D (D from the last GOOD frame) is replaced by T_rx - D and counted               case2 case, tb_router stamp check                                                              passed
S-3    With L at its minimum the reader opens a frame before the header's true length is written back                                        high      the writer passes each frame's true end and ingress status to the reader in an end record                                 out_port tests trunc and underrun, framing case (link lost inside a frame)                     passed
S-4    The receiver raised its end beat without fr_valid, so no frame ever ended at the router and every output aborted its first frame      high      the end beat is a valid beat                                                                                              smoke case                                                                                     found by the first top-level run, fixed, passed
S-5    The minimum latency of 1,560 ns left headers 60 to 80 ns short of the look-ahead bound                                                high      LAT_MIN = 1,680 ns                                                                                                        late case, rule_violation assertion                                                            found by the first top-level run, fixed, passed
C-1    Per-unit event queues into one counter update per cycle lose events when all 495 strobes fire every second cycle                      high      a 4-bit LFSR per strobe, copied every 12 cycles into 10-bit pending sums                                                  tb_regs worst rates (442 of 1,023), everycycle (552 of 1,023)                                  passed
C-2    A host polling one counter position every 12 cycles takes every flush visit, so a pending sum wraps after 512 events                  high      host reads are served only in alternate ring revolutions                                                                  tb_regs back-to-back reads at the worst rates                                                  passed
C-3    A read during the clearing pass wrote its word, and the later clearing write of that word erased the read's counts                    medium    such a read is a peek, it writes nothing and the counts stay pending                                                      tb_regs reads through the clearing window under load                                           passed
C-4    With 16 ring positions a read can be answered after 35 cycles, past the 32-cycle bus limit                                            medium    12 positions, longest answer 28 cycles                                                                                    tb_regs longest-wait report                                                                    passed
C-5    A one-cycle reset cleared the first pending stage one cycle late and kept a count from before the reset                               medium    a reset clears the byte totals and sends the next 13 sum reads to zero words                                              tb_regs one-cycle reset under load                                                             passed
C-6    The control-frame queue parity strobe was wired to link control counter 10, which has no slot in the counter map, so it read 0        medium    the strobe moved to k9, which the map covers                                                                              ethram case reads the counter after an injection                                               found by the independent reading and by the model's first top-level run, fixed, passed
C-7    A stuck bit in a receive FIFO can raise a parity strobe on every word copied, 545 in 552 cycles, which wraps a 9-bit sum              low       10-bit pending sums, 552 events at most against 1,023 at one strobe per cycle                                             tb_regs everycycle with a stuck parity bit, everycycle-bytes-over must fail                    passed, and everycycle fails with 9-bit sums
C-8    With the pending sums in a RAM, a zero flag per group and revolution loses counts, because a flush clears one position                high      one clear bit per group and position, kept for one revolution in a 16 x 23 RAM                                            tb_counters (counters target), and its must-fail target                                        passed, and a history that drops host clears fails it
C-9    A strobe in the last reset cycle reaches its sum in the first cycle after the reset, so 12 zero reads keep it                         medium    reads go to the zero words until position 0 of the second revolution, 13 cycles                                           tb_counters (counter-resets target), and its must-fail target                                              passed, and a 12-cycle window fails it
C-10   For ten cycles after a reset the router RAM returns beats from before the reset, with their valid bits low                            low       valid bits stay in flip-flops cleared by the reset, lane data is undefined while valid is low                             tb_router_resets, 1,000 resets of 1 to 20 cycles, and ram_valid                                passed, data differs only while valid is low (W-21)
C-11   A mac_tx_clk reset landing on the edge after a start decision drops that committed frame, though none of it reached the pins          low       the FIFO head opens with the first preamble byte, so a reset in the start cycle leaves the frame whole                    mac_tb tx_reset_start (fails before the fix), MAC unit tests, the nineteen CI cases            found by the independent reading, fixed, passed (one cycle later before per-port resets)
R-1    With 400 ps of pad jitter near a sampling point, bring-ups inside the window raised phase_error or came up in the late phase          high      each run on its mean position over 64 edges (d996d14), after the later-bit rule of bf5d9fd still came up late in 1 of     tb_bringup_review aperture sweeps, tb_jitter_rate                                              fixed, passed on 7bd806a (none of 640); none late in 80,000 (s11)
                                                                                                                                                       320 on b0810ea; phase_error only on a two-bit move (bf5d9fd)
R-2    A PHASE offset written to a ready side set phase_error at once                                                                        medium    the offset is taken only while the detector is held, so it waits for the next bring-up (bf5d9fd)                          tb_bringup_review offset case                                                                  fixed, passed
R-3    The PHASE status read X in four-state simulation until a reference edge settled                                                       low       status zero while the detector is held, edge registers cleared by the detector reset (bf5d9fd)                            tb_bringup_review first check                                                                  fixed, passed (status 0 in Icarus)
R-4    The interface and bring-up guide named the old threshold, PHASE_EDGE_BIT_LEFT and RIGHT, DELAY_TAPS and the old accept rule           low       documents brought up to bf5d9fd and the RGMII delay of main (941b1f9, 1f01aae)                                            none, a reading                                                                                fixed
R-5    tb_bringup checked phase_error only at the end, its 250 ps steps missed the band of R-1, and no top-level case writes PHASE           low       per-run checks and fine steps in tb_bringup_review, the top-level PHASE write not built                                   tb_bringup_review                                                                              partly fixed, the top-level PHASE write is open
R-6    A port whose RXC starts only after the core reset never delivered a frame or a count (0 of 258 good frames read), ETH_STATUS[31] set  high      the FIFO reset request is a core_clk register held until the write side is seen in reset (5147278)                        mac run.sh pairing rxc_late and rxc_late_late                                                  fixed in 5147278
R-7    pairing_tb passed the DELAY_TAPS parameter that rgmii_rx no longer has, so the pairing cases and their fault check did not run        medium    the testbench runs at the built-in 39 taps with the delay ports tied, and the MAC unit run builds it (5147278)            mac run.sh pairing early, late and early_only                                                  fixed in 5147278
R-8    The interface named DELAY_TAPS and a move count unlike the register file's, and the timing budget said another pairing gets no frame  low       the documents name the built-in 39 taps and one cycle count (941b1f9, 5d24285), the pairing sentence rewritten (abff0d8)  none, a reading                                                                                fixed
R-9    The pad's change at the switch to the toggle is taken as the toggle's later bit, so the measurement times out and retries             low       pad changes ignored for 15 sclk cycles after the switch (b0810ea)                                                         tb_bringup_retry                                                                               passed, no clean-pad retry in either simulator
R-10   A frame that starts while the receive FIFO's write side is still in reset after a core reset loses its first word, and the reader     low       the receiver is held with the FIFO write side (bd6c54a)                                                                   core_release cases release_route, rxc_late and rxc_late_route                                  passed
       then loses its place
R-11   With core_clk stopped inside a core reset the registered receive request of 47973a6 never asserted, so the receiver took frames       low       the core reset copy goes to its own RXC synchronizer, as before 47973a6 (bd6c54a)                                         core_release case stop                                                                         passed
R-12   The sclk_mid input stays 7 and 8 LUT levels deep in the synthesized slice after the register stage of b0810ea                         medium    decision pipelined over four sclk cycles, sclk_mid loaded from flops through two LUT levels (d996d14)                     tb_lock_depth (fails above 4 levels)                                                           fixed, passed on 7bd806a (2 levels), run by make test
R-13   With 64-edge runs a measurement answered after 139 of the sequencer's 250 core_clk cycles, so two broken runs, or 40 % of pad edges   low       the sequencer waits 400 cycles (13da047)                                                                                  detector.sh detector_run_ends and detector_lost_edges                                          fixed, passed on 7bd806a
       lost, timed out and the side retried, and a pad disturbed about once a microsecond ended in side_fail
R-14   tb_bringup_retry failed in Verilator on d996d14: the pad model dropped changes near 16 ns of pad delay, and with R-13 224 of 32,000   medium    IDDRX2F model with a delay lane per change (28f61cb), and R-13                                                            tb_bringup_retry                                                                               fixed, passed on 7bd806a
       jittered bring-ups retried and 170 ended wrong
R-15   The PHASE status fields are rounded means, so toggle less reference less window read from them gave a late class for a side taken as  low       once valid the toggle field is the rounded reference plus window and the answer's whole bits (13da047)                    detector.sh detector_status_k                                                                  fixed, passed on 7bd806a
       wanted in 62 of 1,024 cases near a class boundary
R-16   The clock and reset plan, the design review and the known issues still described the later-bit rule after d996d14                     low       documents brought up to 13da047                                                                                           no test shows it, a reading of the documents against the RTL                                   fixed, not applicable
P-1    The plan's reset table lists a register reset of reg_clk alone                                                                        low       none: written through the port it resets, and CS_N high already idles the port (Slice Specification, section 13.1)        tb_regs reg_clk reset in mid-transfer                                                          not built, reg_clk reset alone tested in the unit testbench
=====  ====================================================================================================================================  ========  ========================================================================================================================  =============================================================================================  ==========================================================================================

The test or run that shows each fix is given in the following table, with
the run that saw it fail without the fix where one exists. "Not shown" means
that the test covers the fixed behaviour but no run is recorded in which it
failed on the fault.

=====  ================================================================================================================================================================================================================  =======================================================================================================================================
ID     Test or run that shows the fix                                                                                                                                                                                    Seen to fail without the fix
=====  ================================================================================================================================================================================================================  =======================================================================================================================================
DR-1   tb_bringup: skew 0 and skew 3000 bring-ups, twenty resets, pad delay sweep (260 of 260 on bf5d9fd) and launch skew sweep (60 of 60); phases case, whose sclk edge check in tb_top sees the late phase             phases case 24 of 88 wanted on 804998e; tb_bringup with the left window planted at 0 fails (177 of 260 and 16 of 60 on bf5d9fd)
DR-2   out_port test frag (fragments queued on an output at L just above the bound, no late frame); dr2 case; rule_violation checked on every output by out_port_tb and tb_top                                           not shown; rule_violation is the scheduler's own flag, and the model comparison of dr2 is the independent check
DR-3   out_port test full (240 frames of 64 bytes held 300 µs, none dropped, fill at most 1,897 words on bf5d9fd); dr3 case (203 frames at full load)                                                                    not shown
DR-4   out_port tests ded, ded_late and trunc; ramerrors case (header and payload double errors); framing case (link loss inside a frame)                                                                                planted fault m01 (the reader's flush condition inverted) stops ramerrors
DR-5   tb_link_rx: wander across a bit boundary on links 3 and 6, relink in mid-frame on links 1, 4 and 8 with rx_phase unchanged, a three-bit step on link 5; dr5 case                                                  not shown
DR-6   out_port tests linkcomp (a mode 1 frame refused without the time base) and bounds (three time errors sent at the bound); dr6 case                                                                                 not shown
DR-7   tb_secded; tb_router path entry errors (single bits corrected, two bits detected and the frame discarded); tb_regs parity errors; registers and ethram cases                                                      not shown
DR-8   reasm_tb tiny (control frames with a bad FCS dropped at reassembly); ethptp case (line and code errors in timing messages from a link)                                                                            planted fault m08 (the reassembly FCS test inverted) stops ethptp
DR-9   ethrate case (both ports at line rate into free links, no drop); ethload full-size run (runs/s07-release-simulation)                                                                                              planted fault m07 (the queue admission test inverted) stops ethrate
DR-10  tb_router source change in mid-frame and between frames; dr10 case                                                                                                                                                not shown
DR-11  tb_regs SPI phase sweep (20 SCK phases against reg_clk, MISO checked against 60 ns after the falling edge, 41.0 to 60.0 ns on bf5d9fd); every top-level case through tb/spi_host.v                                not shown
S-1    tb_bringup skew 0 (every release lands late and must slip) and the left reset alone; phases case (44 late starts, each slipped once)                                                                              not shown
S-2    tb_router stamp check (a single corrupted stamp replaced, a 5 µs far-end step replaced once); case2 case                                                                                                          not shown
S-3    out_port tests trunc (frames at LAT_MIN whose end differs from the header) and underrun; framing case                                                                                                             not shown
S-4    smoke case and every case with frames                                                                                                                                                                             smoke failed on the first top-level run
S-5    late case (L below the floor); rule_violation on every output                                                                                                                                                     late case failed on the first top-level run
C-1    tb_regs worst-case rates (largest pending count 442 of 1,023 on bf5d9fd), and make -C tb/unit/regs everycycle, in which every strobe fires in every cycle and every counter must read exactly                     not shown
C-2    tb_regs worst-case rates, with back-to-back reads                                                                                                                                                                 not shown
C-3    tb_regs reads through the RAM clearing pass under load after a core reset; everycycle reads through the clearing pass                                                                                             not shown
C-4    tb_regs counter reads against READ_LIMIT (31 cycles), longest wait 28 cycles on bf5d9fd                                                                                                                           not shown
C-5    tb_regs one-cycle reset under load                                                                                                                                                                                not shown
C-6    ethram case reads link control counter 9 after each queue injection                                                                                                                                               ethram failed on the model's first run
C-7    make -C tb/unit/regs everycycle with a stuck parity bit, and everycycle-bytes-over, which must fail                                                                                                               everycycle failed with 9-bit sums
C-8    tb_counters (make -C tb/unit/regs counters, in sim): 8,000,000 cycles at worst rates with back-to-back reads, 276,076 reads equal to an exact event count and 94,340 racing reads in bounds on 3a60aa4            counters-host-clears-dropped, a clear history of scheduled flushes only, fails 366,450 reads on 3a60aa4
C-9    tb_counters counter-resets: 1,922 resets of 1 to 20 cycles at random points in 2,000,000 cycles under load, every strobe raised in the last reset cycle, 68,097 exact reads on 3a60aa4                            counter-resets-window-12, zero reads for 12 cycles, fails 3,584 reads, each one event over, on 3a60aa4
C-10   tb_router_resets (tb/unit/router/run.sh): 1,000 resets of 1 to 20 cycles in and between frames, no valid beat from before a reset on any lane, crossbar outputs unchanged by lane bits while valid is low         ram_valid, valid bits read from the beat RAM, fails 599 event checks (stale sop beats counted as header discards) on 3a60aa4
C-11   mac_tb tx_reset_start                                                                                                                                                                                             tx_reset_start failed on the RTL before the fix
R-1    tb_bringup_review aperture sweeps at edge-clock insertions of 300 ps and 90 ps (320 bring-ups each, 20 µs watched after each); tb_jitter_rate, 80,000 bring-ups with 400 ps of jitter over the whole pad-delay    tb_bringup_review with the bringup.v of 4023bc8: 48 of 320 raised phase_error at -0.31 ns, 146 raised it and 15 came up late at -0.1
       range and the later-bit rule's worst band (runs/s11-phase-mean-position)                                                                                                                                          ns; on b0810ea to 4d8d379 1 of 320 came up late at -0.1 ns, and tb_jitter_rate found 27 of 20,000 late in the worst band (s09)
R-2    tb_bringup_review offset write to a ready side                                                                                                                                                                    phase_error set at once on 4023bc8
R-3    tb_bringup_review first check, status with no edge on the pad                                                                                                                                                     status X in Icarus on 4023bc8
R-4    no test shows it, a reading of the documents against the RTL                                                                                                                                                      not applicable
R-5    tb_bringup_review; no top-level case writes PHASE                                                                                                                                                                 not applicable
R-6    tb/unit/mac/run.sh pairing cases rxc_late and rxc_late_late (RXC started only after the core reset, in both pairings)                                                                                             0 of 258 good frames read in the pairing testbench before the fix (5147278)
R-7    tb/unit/mac/run.sh pairing cases early, late and early_only, the last of which must fail with the late pairing shut off                                                                                           the pairing testbench did not build before the fix
R-8    no test shows it, a reading of the documents against the RTL                                                                                                                                                      not applicable
R-9    tb_bringup_retry: pad loop delay over one core_clk period in 12 ps steps (2 ps in Verilator), both start phases, clean and with 400 ps of jitter, each retry and slip counted at the divider pins. It fails when  tb_bringup_retry on the RTL of da13bf2: 206 of 2,668 clean-pad wanted starts retried in Icarus and 321 of 16,000 in Verilator, never twice, the longest bring-up 9,504 ns
       a bring-up with a clean pad retries. On b0810ea no clean-pad bring-up retried (2,668 per pass in Icarus, 16,000 per pass in Verilator)
R-10   tb/unit/mac/core_release.sh: frames with 0 to 7 preamble bytes started 0 to 16 RXC edges after a core reset, RXC started 200 ns or 1 µs after it, and extra route delays on the FIFO request inside the crossing  rxc_late on 47973a6: 54 of 272 trials failed in Icarus and 55 in Verilator; release_route 3 of 120
       check's bounds, each frame read back byte for byte
R-11   tb/unit/mac/core_release.sh stop: core_clk stopped for 2 µs inside a core reset, as at a PLL lock loss, with two frames sent meanwhile                                                                            stop on 47973a6: both frames taken
R-12   tb_lock_depth (make depth, part of make test) counts LUT levels into sclk_mid in the netlist of make synth                                                                                                        fails on b0810ea to 4d8d379 (7 and 8 levels)
R-13   tb/unit/clocks/detector.sh detector_run_ends (two run breaks at the runs' ends, 256 cases) and detector_lost_edges (40 % of pad edges lost, 512 cases), the detector alone with its sequencer; run by make units  d996d14: 254 of 256 and 33 of 512 timed out or answered too late, latest answer at cycle 246 or 249 of 250
R-14   tb_bringup_retry in Verilator (2 ps steps, 16,000 bring-ups per pass)                                                                                                                                             d996d14 with the IDDRX2F model of 0fab6dc: 224 of 32,000 retried, 170 wrong; an intermediate model with a forked process per change
                                                                                                                                                                                                                         lost changes in Icarus (s11)
R-15   tb/unit/clocks/detector.sh detector_status_k (1,024 cases, class from the status fields against the answer)                                                                                                       d996d14: 62 of 1,024
R-16   no test shows it, a reading of the documents against the RTL                                                                                                                                                      not applicable
P-1    tb_regs reg_clk reset in mid-transfer: read cut by reg_rst, MISO released after reg_rst, first access after reg_rst, and CS_N at six points around the end of the reset; no test cuts a transfer short with CS_N  not applicable
=====  ================================================================================================================================================================================================================  =======================================================================================================================================

2 State of the Tests
====================

The top-level cases are stimulus files of the reference model in tests/cases,
run by tb/run_cases.sh against the RTL at the pins and checked by the model and
the latency check. The unit testbenches are under tb/unit. For this table the
following were run on the RTL of bf5d9fd and passed: the clock unit testbenches
(tb/unit/clocks/run.sh, Icarus and Verilator), the router, out_port and link_rx
unit testbenches (every test of their run.sh), tb_regs (make -C tb/unit/regs
sim) and the phases case. tb_bringup_review was also run in Icarus with the
bringup.v of 4023bc8, where it failed six checks, and tb_bringup with the left
window planted at 0, where it failed. The other tests named were not run again
for this table, nor were the MAC unit cases of R-6 and R-7, which belong to
5147278. Their last recorded runs are in runs/, the latest full set in
runs/s07-release-simulation, and the RTL has changed since that set. The
twenty-reset case and the run with a random divider start at every reset belong
to the full-size runs.

The release run of 7bd806a (runs/s12-release-simulation) then ran every unit
testbench named in the table and every top-level case named, and tb_lock_depth
(make depth) was run in the same clone on the netlist of its synthesis. Every
one passed, tb_bringup_review with none of 640 late or flagged, so each fix in
the table is shown on the release commit. R-4, R-8 and R-16 were readings.

3 Review of the Hitless Remap
=============================

RM-1 to RM-4 are the findings of the plan's review of the remap, each built
into the specification (section 16) and the RTL. RS-1 to RS-10 come from an
independent reading of the first text of section 16, worked on paper against
the release 1.0 RTL before any remap RTL was written, and each was fixed in
the specification before the RTL. Every test named passed in the release run
of ad73859 (runs/s13-release-simulation), the unit testbenches in make units
and the cases in make sim-full. The runs that saw a test fail on a fault were
made on scratch copies while the tests were written, and only the planted
check violations and faults m18 and m19 are committed. The findings, their
tests and those runs are given in the following table.

=====  ====================================================================================================  ========  ===============================================================================================  ========================================================================================================================  ================================================================================
ID     Failing case                                                                                          Severity  Fix                                                                                              Test or run                                                                                                               Seen to fail without the fix
=====  ====================================================================================================  ========  ===============================================================================================  ========================================================================================================================  ================================================================================
RM-1   A changed output's new start one or two cycles after the old end streamed into an idle writer unseen  high      the writer accepts a start in the cycle after an end                                             out_port_bank_tb starts 1, 2 and 3 cycles after an end; tb_xbar new starts 1 and 2 cycles after the old end; case remap   release 1.0 writer behind the new ports fails back_to_back
                                                                                                                                                                                                                        (links 9 to 2 and 10 to 1)
RM-2   Selectors acted on the swap before the frames tagged around it arrived, so unchanged outputs lost     high      bank on every lane beat, marker at the selection stage one cycle ahead of the first new-bank     tb_xbar start in each of the 12 cycles up to the marker and a second marker; case remap starts in each of the 12 cycles   marker delay planted at 13 stops case registers; tb_xbar +marker_port shift
       frames                                                                                                          beat, unchanged outputs take every start                                                         before s over two swaps; marker assertion in fhs_core                                                                     fails
RM-3   Frames lost by a remap that breaks the rule were not counted                                          medium    narrow tap of the new lane, blanked and untaken starts and held frames counted by the remap      tb_xbar 2,048-byte frame with addressed and unaddressed starts; case remapfull (one swap inside a 2,048-byte frame, 3     tb_xbar without the tap: 25 errors
                                                                                                                       counters 672 + o                                                                                 lost starts counted as the model predicts)
RM-4   The far end cannot switch at the same instant as the slice                                            medium    T derived from received times (section 16.7), first new frame at its own R                       case remap (swap 2 at the procedure's bounds with non-zero D) and case remapfull                                          not shown
RS-1   The T formula of the procedure let the first new frame be routed with the old bank                    high      T bound from the receive latency to the router (149 to 168 ns), 20 ns of D error and the swap    case remap swap 2 at the bounds                                                                                           not shown; the procedure as first written was not run
                                                                                                                       quantization (section 16.7)
RS-2   The hitless rule missed path-entry changes on unchanged sources                                       high      conditions stated per changed path from the far ends' frames, link counter 9 read in step 6      case remap multicast mask changes across swap 1                                                                           not shown; no case sends a frame one frame early or late (W-64)
RS-3   A break of condition 3 delayed frames without a count                                                 high      frames leaving more than one symbol after R counted by the remap counter (held_frame)            out_port_bank_tb held_frame against its reference                                                                         release 1.0 writer fails bank_latency (no held_frame)
RS-4   A changed output waited for old-lane frames not addressed to it                                       medium    only a frame with the output's own mask bit holds the selector                                   tb_xbar frame for another output never holds the selector                                                                 not shown
RS-5   Swap timing in cycles, in progress and the blank count were not fixed                                 medium    SWAP_ROUTER 2, lane latency 13, marker at s + 12, blank counted only with the own mask bit       tb_router_bank header byte at s - 1, s and s + 1; tb_xbar marker timing and an old-bank start for another output          tb_xbar +marker_port shift fails
RS-6   Requests meeting the timed swap had no outcome                                                        medium    cancel rule, SWAP_TIME refused while armed or pending, SWAP_LAST                                 tb_swap cancel before and in the swap cycle, passed T, SWAP_LAST, refusals                                                planted register file ignoring a cancel at T fails tb_swap
RS-7   Step 2 left entries of two swaps ago enabled                                                          medium    step 2 writes every differing entry and disables unused ones                                     no test, a procedure rule (W-64)                                                                                          not applicable
RS-8   Completion could release the old bank while a writer still read it                                    low       swap_pending clears after the last old header byte reached its writer, bound 41.6 µs             tb_swap completion after the old frames and the outputs' move                                                             not shown (W-62)
RS-9   Rows missing for side reset while armed, reg_clk reset, injection on a refused write, mode 1 without  low       rows added to section 16.8                                                                       out_port_bank_tb mode 1 without a time base; case remapfull side resets; others not tested                                partly shown
       a time base
RS-10  The bank on an idle lane could go back                                                                low       idle beats carry the bank input delayed by the lane latency                                      tb_router_bank idle lane bank                                                                                             release 1.0 router behind the new ports fails tb_router_bank
=====  ====================================================================================================  ========  ===============================================================================================  ========================================================================================================================  ================================================================================
