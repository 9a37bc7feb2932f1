=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Clock and Reset Plan
-------------------------------------------------------

1 Clocks
========

One EHXPLLL, the lower-left PLL, runs its VCO at 500 MHz from the 25 MHz
reference and makes every internal clock, so the IQ path crosses no
asynchronous boundary. Only the register port and the RGMII receivers run on
clocks that are treated as asynchronous. The clocks are listed in the following
table.

=============  =========  ======  ================================================  ===================================================================
Clock          Frequency  Period  Source                                            Phase relation
=============  =========  ======  ================================================  ===================================================================
ref_clk        25 MHz     40 ns   board oscillator on W2 (LLC_GPLL0T_IN)            PLL input
eclk_left      250 MHz    4 ns    CLKOP through ECLKSYNCB, bank 6                   every fourth rising edge coincides with a core_clk rising edge, later by the edge-clock tree delay
eclk_right     250 MHz    4 ns    CLKOP through ECLKBRIDGECS and ECLKSYNCB, bank 3  as eclk_left, with the bridge delay added
sclk_left      125 MHz    8 ns    CLKDIVF divide by 2 of eclk_left                  rises with a core_clk edge (E0) and midway between edges (E1) in the wanted phase
sclk_right     125 MHz    8 ns    CLKDIVF divide by 2 of eclk_right                 as sclk_left
core_clk       62.5 MHz   16 ns   CLKOS                                             reference for all others
mac_tx_clk     125 MHz    8 ns    CLKOS2                                            rises with every core_clk edge and midway between them
reg_clk        50 MHz     20 ns   CLKOS3                                            meets core_clk every 80 ns, treated as asynchronous
rgmii_rx_clk0  125 MHz    8 ns    RXC on A12 (PCLKT0_0)                             asynchronous, within the PHY's tolerance of +-100 ppm
rgmii_rx_clk1  125 MHz    8 ns    RXC on D13 (PCLKT1_0)                             asynchronous, within the PHY's tolerance of +-100 ppm
=============  =========  ======  ================================================  ===================================================================

The PLL settings are given in the following table. Every output uses the
coarse phase DIV - 1 and no fine phase, which is zero phase, and the outputs are
aligned to each other at the VCO.

======  ===  ======  =========  ========================
Output  DIV  CPHASE  Frequency  Clock
======  ===  ======  =========  ========================
CLKOP   2    1       250 MHz    edge clocks, PLL feedback
CLKOS   8    7       62.5 MHz   core_clk
CLKOS2  4    3       125 MHz    mac_tx_clk
CLKOS3  10   9       50 MHz     reg_clk
======  ===  ======  =========  ========================

CLKI_DIV is 1 and CLKFB_DIV is 10 with CLKOP feedback, so CLKOP is 250 MHz and
the VCO is 500 MHz.

2 Edge Names
============

In the wanted gearing phase every sclk rising edge either coincides with a
core_clk rising edge (E0) or lies midway between two (E1, 8 ns after a core
edge). The sclk_mid signal of each side is high during the sclk cycle that ends
on an E1 edge. Every path between sclk and core_clk uses it.

* From sclk to core_clk, a register on sclk with enable sclk_mid updates on E1
  and is captured directly by a core_clk register 8 ns later.
* From core_clk to sclk, a core_clk register updates on E0 and is captured by
  an sclk register with enable sclk_mid on the next E1, 8 ns later.

Each direction therefore has 8 ns for setup and 8 ns for hold, shared with the
skew between the edge-clock and primary-clock trees. The E1 edge exists only in
the wanted phase. In the other phase sclk rises 4 ns after each core edge, and
the margin falls to about zero.

3 Gearing Bring-Up
==================

3.1 Sequence
------------

Each side is brought up by its own sequencer on core_clk after a core reset or
a write of CTRL.side_reset. The steps are given in the following table. Each
timed step lasts 16 core_clk cycles (256 ns).

====  =======  =====================================================================
Step  Name     Action
====  =======  =====================================================================
1     Stop     ECLKSYNCB stopped, CLKDIVF held in reset, sclk_rst and the phase detector held
2     Start    edge clock released, divider still in reset
3     Release  divider reset released, so the divider starts on one of two edge-clock edges
4     Measure  detector released, it measures the reference edge and then the toggle edge (section 3.2), and the sequencer waits for seven agreeing samples of its answer, at most 400 cycles
5a    Ready    wanted phase seen, sclk_rst released through two sclk flops, side_ready set
5b    Slip     wrong phase and no slip yet, so the edge clock is stopped, CLKDIVF ALIGNWD is pulsed for 16 cycles, the edge clock restarts and step 3 follows
5c    Retry    wrong phase after a slip, or no answer, so the sequence restarts at step 1, four attempts in all before side_fail is set
====  =======  =====================================================================

A slip is used because a plain retry repeats the same phase. core_clk is
exactly four edge-clock cycles, so a restart launched from the same core_clk
edge lands on the same edge-clock edge every time. ALIGNWD swallows one
edge-clock edge, which moves sclk by 4 ns into the other phase. The edge clock
is stopped around the pulse, as the ECP5 and ECP5-5G High-Speed I/O Interface
technical note requires.

One attempt takes at most 914 core_clk cycles, so a side that fails reports it
within 3,656 cycles (58.5 µs). The bring-up times measured in the phases case
are given in the following table, from the first core_clk cycle after a core
reset to side_ready over the 88 side bring-ups of the case. The reference and
the toggle now take 64 edges each, one per core_clk cycle, where the reference
took 16 and the toggle nine before d996d14. The run stage of 81c379c (section
3.2) adds one sclk cycle to each run, which adds 16 ns to a measurement
or nothing, depending on where the answer falls against the core_clk samples.

======================  ================  ====================  ===================================  ====================  ====================
Start                   RTL of 804998e    RTL of 4023bc8        RTL of bf5d9fd                       RTL of d996d14        RTL of 81c379c
======================  ================  ====================  ===================================  ====================  ====================
wanted phase, no slip   1,088 ns          1,264 to 1,312 ns     1,376 to 1,424 ns, one at 6,176 ns   3,168 to 3,184 ns     3,184 to 3,200 ns
late phase, one slip    2,432 ns          2,784 to 2,848 ns     3,008 to 3,088 ns                    6,592 to 6,624 ns     6,624 to 6,656 ns
======================  ================  ====================  ===================================  ====================  ====================

The bring-up at 6,176 ns (bring-up 17 of the case, left side, pad delay 6 ns)
found no answer in its first measurement and came up in the wanted phase on
its retry, for the reason given at the end of section 3.2.

A relink of one link never stops an edge clock or resets a divider.

3.2 Phase Detection
-------------------

Each side's phase pad (T3 or T24) is driven once the core is out of reset. The
pad's IDDRX2F samples it every 2 ns on the edge clock and delivers four bits
per sclk cycle. The detector labels alternate words with a free-running sclk
bit (frame), so an edge is placed to one of eight 2 ns bits of a 16 ns frame.

A measurement has two parts. The pad first carries a reference that is
launched from an sclk flop and toggles on every sclk edge where frame is high.
It then carries the core_clk toggle, which changes on every core_clk edge.
Both edges pass the same mux, pad, buffers and IDDRX2F, so the loop delay
through them is common to both and cancels in the difference of their bits.

An edge within the IDDRX2F setup and hold window (0.38 ns, database, IOLOGIC
IDDRX2F), or one moved by pad jitter, lands on either of two neighbouring bits
from one edge to the next. The detector therefore follows each edge as a run.
A run keeps the earlier of its bits and counts the edges that land on the
later one, and its position is the earlier bit plus the share of later edges,
in 1/64 bit. An edge more than one bit from the run, or a word with more than
one edge, ends the run. The reference is placed from the first 64 edges of its
run, and the pad is then switched to the toggle. The toggle is placed from the
first 64 edges of its run, and the answer is taken once from it and held until
the detector is next held. The decision uses

    k = (toggle position - reference position - window + 1/2 bit) mod 8 bits

and its whole bits are classed as given in the following table.

=====  ==============  =========================================================
k      Phase           E0 edges
=====  ==============  =========================================================
0, 1   wanted          sclk edges where frame is high before the edge
4, 5   wanted          sclk edges where frame is low before the edge
2, 3   late            none, the side is slipped
6, 7   late            none, the side is slipped
=====  ==============  =========================================================

The same k sets sclk_mid, which is loaded once with the answer to be high in
the cycles that end on E1, and then free-runs. Both sclk_mid and frame turn
every sclk cycle, so bit 2 of k fixes their relation from whichever cycle it
is loaded in. A wanted answer is valid only once sclk_mid is loaded. When the
side is ready the detector keeps running on the toggle. An edge on the locked
bit (the toggle position rounded to a whole bit) or on either neighbour is
accepted, and an edge two bits or more from it sets phase_error. A move of the
divider into the other phase moves the edge by two bits.

The window is PHASE_WINDOW_LEFT or PHASE_WINDOW_RIGHT of fhs_clocks (both 7)
plus the signed value of phase_offset_left or phase_offset_right. Offsets 0,
1, 2 and 3 move the window by 0, +1, -2 and -1 bits. The offset is taken into
the window only while the detector is held, which is before every measurement
of a bring-up. An offset written to a ready side therefore leaves that side
running and is used from its next bring-up. Each side's result is readable in
core_clk through two flops (quasi-static) and reads zero while the detector is
held. Its fields are given in the following table.

=====================  =====================================================================
phase_status bits      Field
=====================  =====================================================================
[2:0]                  reference position, rounded to a whole bit
[5:3]                  once valid the reference field plus the window plus the whole bits of k, before that the running edge's later bit (the reference run's before the switch)
[6]                    wanted phase (k of 0, 1, 4 or 5)
[7]                    valid, answer taken from 64 toggle edges, and sclk_mid loaded if wanted, one sclk cycle later
=====================  =====================================================================

The sequencer takes valid, wanted and phase_error through two flops of their
own and accepts an answer only after seven agreeing samples of it in
core_clk.

The switch from the reference to the toggle changes the pad's level whenever
the two differ at that moment, and that change lands on the reference bit or
four bits later. With the built-in window the wanted toggle lands on one of
those bits or one bit before it. A reference edge launched before the switch
is also still in the pad loop. Either change, taken as the first edge of the
toggle's run, made the run place the toggle on a bit where no toggle edge
lands, so sclk_mid was never loaded, the measurement ended without an answer
after 250 cycles and the sequencer retried, at a cost of 4.8 µs. The detector
therefore ignores the pad for 15 sclk cycles (120 ns) after the switch, which
is longer than the pad loop and the IDDRX2F and detector stages together.
tb_bringup_retry sweeps the pad loop delay over one core_clk period in both
start phases, with and without 400 ps of jitter, and fails on any retry with a
clean pad. On the RTL of da13bf2 it found the retry in 206 of 2,668 clean-pad
bring-ups that started in the wanted phase (Icarus, 12 ps steps), at pad delays
near 6, 8, 10 and 12 ns. On the RTL of b0810ea no clean-pad bring-up retries,
in 2,668 per pass in Icarus and 16,000 per pass in Verilator. With jitter,
Verilator saw two late-start bring-ups of 16,000 retry once (10,192 ns) and
Icarus none. On the RTL of d996d14 with the IDDRX2F model of 28f61cb, whose
delay lanes keep pad changes that Verilator dropped before, no bring-up
retried in either simulator, clean or jittered.

The edge position of each word is registered one sclk cycle beside the pad,
so the detector's run logic starts at a fabric flop and not at the IDDRX2F.
The run takes each word one sclk cycle later. By then the word's drift from
the run is already classed (0, 1 or 7 bits) against both bits the run can
hold in that cycle, the bit it holds and the bit of the word it takes just
before, and the run's length and the settle count are decoded in flops. The
run update is therefore 6 LUT levels deep in the synthesized slice, where it
was 10 on 7bd806a (tb_lock_depth, runs/r17-routing). Because the switch to
the toggle now reaches the pad one cycle after the word that decides it, the
settle count starts at 16, and the pad is still ignored for 15 cycles after
the switch. With that count set back to 15, the detector of 7bd806a and this
one were run side by side on 6,000 random word streams, and every run, answer
and sclk_mid agreed one cycle apart (runs/r17-routing). The decision then
takes four registered steps after the last toggle edge of the run: the run's earlier bit and count, its position, the offset against the
reference, and the answer. The reference's position and its base (position
plus window less half a bit) are rebuilt every sclk cycle from its run, which
ends at least 15 cycles before any toggle run does. sclk_mid is therefore
loaded from flops through two LUT levels (tb_lock_depth, section 3.4). The
valid flag and the status bits are registered in sclk ahead of their
synchronizer. A clean measurement answers about 140 core_clk cycles after it
starts, and each run that breaks and starts again costs up to 64 more. The
sequencer waits 400 cycles (6.4 µs), so two broken runs still end within it,
where the 250 cycles used with the later-bit rule were too few for two
(design review R-13).

3.3 Decision Margin
-------------------

The toggle's loop delay L is measured from the core_clk edge at the launch flop
to the IDDRX2F sampling point, less the edge-clock insertion. The figures for
seed 2 of 9106114 (runs/r12-release) and the Trellis database for speed grade
8 are given in the following table. The clock insertions have no figure,
because nextpnr reports zero delay for every global and edge-clock net and the
database holds no clock-tree delays.

================================  ==============  ==============  =====================================
Part of L                         Left (T3)       Right (T24)     Source
================================  ==============  ==============  =====================================
toggle flop clock to Q            0.33 to 0.40    0.33 to 0.40    database, SLOGICB CLK to Q
route to the pad                  1.48            1.44            routed seed 2, clocks.toggle_*
LVCMOS25 output buffer            1.74 to 1.77    1.74 to 1.77    database, PIO LVCMOS25 PADDO to PAD
LVCMOS25 input buffer             0.83 to 0.88    0.83 to 0.88    database, PIO LVCMOS25 PAD to PADDI
pad to IOLOGIC                    0.05            0.05            routed seed 2
sum without clocks (ns)           4.42 to 4.56    4.38 to 4.52
================================  ==============  ==============  =====================================

With the core_clk insertion less the edge-clock insertion assumed within
plus or minus 3 ns, L lies between 1.4 and 7.6 ns. The decision of 804998e
took the edge as wanted when it landed on bit 0 or 1 of the word, and E0 from
the same absolute position. In the clock unit sweep it held only for L from
-1.55 to 1.2 ns, and near L = 4.5 ns it took the late phase without a slip.
The simulation models give L = -0.3 ns, which is why no earlier simulation
showed it.

The present decision depends only on the launch skew D of the toggle against
the reference at the mux, which is

    D = (core_clk insertion - sclk insertion) + (toggle route - reference route)

to the mux, plus the difference of two clock-to-Q delays of the same cell
type. Both edges pass the same pad, buffers and IDDRX2F aperture, so an edge
that arrives a fraction x of a bit after a sampling point takes a mean position
f(x) over many edges, and f is the same function for both. f rises with x and
f(x + 1) = f(x) + 1, so with d = D / 2 ns the mean difference f(x + d) - f(x)
lies between floor(d) and floor(d) + 1 at every x. The half bit added to k
keeps each class boundary at least half a bit from that mean. The window w
must hold floor(d), and the decision falls in the wanted class exactly when

    2 w ns <= D < (2 w + 2) ns, modulo 16 ns.

The share of one run of 64 edges scatters by at most 1/16 bit (one standard
deviation, edges split evenly), and the difference of two by at most 0.09 bit.
The half-bit margin is therefore 5.7 standard deviations where both runs split
their edges evenly, which happens only with D at an end of the window, and
wider elsewhere. With independent draws a wrong class there has a probability
of 6.4 x 10^-9 per measurement (96 or more of 128 draws on one side). This
holds while each edge spreads over no more than two bits, that is while the
jitter plus the 0.38 ns window stays under 2 ns, and while both edges see one
spread. Jitter that only one launch clock carries moves that run's mean against
the other's by up to half a bit where its edge sits at a sampling point (known
issue W-57).

The late phase moves the reference by 4 ns against the toggle, gives two bits
less and falls in classes 2, 3, 6 or 7. The built-in w of 7 places D in
[-2, 0) ns, so the decision holds when sclk reaches the fabric up to 2 ns later
than core_clk, after the route difference. After the lock the one-bit spread
of an edge never sets phase_error, and a move into the other phase always does.

The decision of 4023bc8 kept the bit of the reference's first settled edge and
classed every toggle edge on its own. An edge near a sampling point could then
give a difference one bit off in either direction, so a ready side raised
phase_error, or the late phase passed as wanted, inside the window (section
3.4). The decision of bf5d9fd to 4d8d379 placed each run on its later bit once
seen. When the reference's latest arrival over its 16 edges fell short of a
sampling point that the toggle's latest arrival passed, the difference came out
one bit high, and about 0.3 % of late starts in one pad-delay band came up in
the late phase with 400 ps of jitter (runs/s09-phase-jitter). The bounds of D
are given in the following table.

==============================  ====================  ====================================================================
Term                            Bound                 Reason
==============================  ====================  ====================================================================
sclk insertion less core_clk    0 to 2 ns, assumed    both reach the fabric on the primary network, and sclk adds ECLKSYNCB, the edge-clock route and CLKDIVF (and the bridge on the right)
toggle route less reference     routed figure open    both flops drive one LUT in the bring-up strip of the side
clock to Q difference           under 0.07 ns         database spread of one cell type
simulation models               D = -0.31 ns          ECLKSYNCB 300 ps and CLKDIVF 10 ps
==============================  ====================  ====================================================================

The window exactly covers the assumed range, so the margin is 1 ns either side
of its centre (D = -1 ns) and none at the ends of the assumption. The models'
value lies 0.31 ns inside the upper end and 1.69 ns inside the lower end. The
jitter takes nothing from this margin and only scatters the decision within the
half bit given above. Neither clock-tree
term has a figure, and the window is an assumption to be checked on the first
board. Just outside the window one of the two possible differences is late, so
the side slips into the late phase, where the difference is two bits less and
can fall in a wanted class, and the side is then taken in the late phase. A
wrong window therefore shows there as a side whose transmit pins move by 4 ns
against ref_clk from one side reset to the next, or as a toggle less reference
difference that changes from one bring-up to the next. The offset register
moves the window in 2 ns steps from the next bring-up without a rebuild.

3.4 Simulation
--------------

The CLKDIVF simulation model starts on either edge-clock edge depending on a
release skew that the testbench sets or randomizes, and the IDDRX2F model
delays its input by pad_delay_ps, which stands for the pad loop, and adds 0 to
pad_jitter_ps of jitter to every edge. The clock unit testbench tb_bringup
brings a side up with a skew that always lands late (so a slip is needed),
with one that lands in the wanted phase, with one side reset alone, through
twenty resets at random skew, and with no toggle on the pad, which must end in
side_fail. It then sweeps the pad delay from 0 to 16 ns in 250 ps steps from
both start phases, once without and once with 400 ps of jitter on every pad
edge (260 bring-ups). It sweeps the edge-clock insertion of the ECLKSYNCB
model from 0.09 to 1.89 ns, which puts D from -0.1 to -1.9 ns, at three pad
delays and both start phases (60 bring-ups), and checks that an offset of 2
brings the side up late. With the left window one bit off (0 instead of 7) the
two sweeps bring up only 177 of 260 and 16 of 60 in the wanted phase on the
RTL of bf5d9fd (172 of 260 and 16 of 60 on 4023bc8), and tb_bringup fails.

The second clock unit testbench, tb_bringup_review, first reads the status
with no edge on the pad, which must be known (not X in Icarus). It then writes
an offset of 2 to a ready side, which must raise no phase_error and keep the
wanted decision. Its aperture sweeps put the reference edge just ahead of a
sampling point with 400 ps of jitter, at ten pad delays 10 ps apart for the
models' D of -0.31 ns and 20 ps apart for D = -0.1 ns, with sixteen core
resets at each delay on both sides (320 bring-ups each). Every bring-up is
watched for 20 µs for phase_error and for sclk edges out of phase. The phases
case brings both sides up 44 times at top level, sweeping the pads over 16 ns
in 750 ps steps in both start phases, and tb_top checks every sclk edge of a
ready side against core_clk in every case. The results are given in the
following table.

========================  ================  =================  ==============================  =================  ========================  =================  =================
Run                       RTL of 804998e    RTL of 1430759     RTL of 4023bc8                  RTL of bf5d9fd     RTL of b0810ea            RTL of d996d14     RTL of 81c379c
========================  ================  =================  ==============================  =================  ========================  =================  =================
pad delay sweep           56 of 260 wanted  218 of 260 wanted  260 of 260 wanted               260 of 260 wanted  260 of 260 wanted         260 of 260 wanted  260 of 260 wanted
launch skew sweep         not run           not run            60 of 60 wanted                 60 of 60 wanted    60 of 60 wanted           60 of 60 wanted    60 of 60 wanted
aperture sweep, -0.31 ns  not run           not run            48 of 320 raised phase_error    none of 320        none of 320               none of 320        none of 320
aperture sweep, -0.1 ns   not run           not run            146 of 320 raised phase_error,  none of 320        1 of 320 came up late     none of 320        none of 320
                                                               15 of 320 came up late
offset write, ready side  not run           not run            phase_error set at once         no phase_error     no phase_error            no phase_error     no phase_error
status before a measure   not run           not run            X in Icarus                     zero               zero                      zero               zero
phases case               24 of 88 wanted   88 of 88 wanted    88 of 88 wanted                 88 of 88 wanted    88 of 88 wanted           88 of 88 wanted    88 of 88 wanted
========================  ================  =================  ==============================  =================  ========================  =================  =================

The RTL of 1430759 required eight edges on exactly one bit and failed only
with jitter, by timing out or dropping valid. The figures of bf5d9fd come from
tb/unit/clocks/run.sh (Icarus and Verilator alike) and the phases case in
Verilator, and those of tb_bringup_review on 4023bc8 from the same testbench
run in Icarus with the bringup.v of 4023bc8. The figures of b0810ea come from
tb/unit/clocks/run.sh, which saw one late bring-up at -0.1 ns in each
simulator, and the phases case in Verilator. The figures of d996d14 come from
tb/unit/clocks/run.sh on 28f61cb (the same RTL with the lane pad model),
Icarus and Verilator alike, and the phases case in Verilator, and those of
81c379c from the same runs on that commit. tb_bringup checks
phase_error only at its end and counts no retries. tb_bringup_retry counts them (section 3.2).

The RTL simulation has no setup or hold, so the model comparison and latency
checks of the phases case pass on the earlier RTL as well. Only the sclk edge
check sees the late phase.

4 Clock Crossings
=================

Every crossing has a synchronizer and a bound that its routed delays must meet.
nextpnr does not time paths between different PLL outputs, and its false-path
constraint has no effect, so the crossing check (scripts/check_crossings.py)
bounds each crossing endpoint on its own. It reads the routed design, nextpnr's
SDF and its detailed timing report, and propagates the earliest and latest
arrival from every clock, pin, PLL lock and reset assertion to every register,
I/O register, block RAM, LUT RAM and pad input. Every endpoint input reached
from another clock, a pin or the asynchronous reset tree must match a row, and
every row must match at least one endpoint.

Routed and cell delays are nextpnr's own, taken from the SDF. The latest
arrival must agree with nextpnr's detailed report at every endpoint that
nextpnr times, or the check cannot run. The SDF's route delays lie above those
of nextpnr's own analysis at a few endpoints (85 of 111,086 on seed 5 of the release
run, by at most 18 ps), so the check accepts up to 25 ps above nextpnr's figure and
nothing below it. The input pad buffers and the setup and hold of the pad-data
inputs of the I/O registers, which nextpnr does not model, come from the
Trellis timing database for speed grade 8, read when the check runs. Neither
source gives an LSR-to-Q delay, so the assertion through an asynchronous flop
takes that flop's clock-to-Q figure. Bounds include the capture register's
setup, and earliest arrivals have its hold subtracted and take the fastest
figures of the SDF, which lie below those of nextpnr's own hold analysis. The
figures in the last column are the check's output on seed 5 of the release run
(7bd806a, runs/r16-release). The crossings are listed
in the following table.

===  ===========================  ================================================  ===================================================  =======================================================  ===================================
No.  Crossing                     Signals                                           Synchronizer                                         Bound                                                    Routed, seed 5 of 7bd806a
===  ===========================  ================================================  ===================================================  =======================================================  ===================================
1    sclk to core_clk             link_rx_gear hand_* to link_rx cap_*              mid-edge handoff, launched on E1                     4 ns latest, -4 ns earliest, launch on sclk_mid          1.65 ns, earliest 0.40 ns
2    core_clk to sclk             link_rx enable and relink, link_tx handoff_*      mid-edge handoff, captured on E1                     4 ns latest, -4 ns earliest, capture on sclk_mid         1.42 ns, earliest 0.40 ns
3    sclk to core_clk             phase detector status and edge bits               two flops, quasi-static, seven agreeing samples      one core_clk period                                      1.63 ns, 2.77 ns clear
4    core_clk to sclk             side_hold, detect_clear                           asynchronous assert, release through two sclk flops  two sclk periods into the flops, assertion rule below    2.05 ns into, 5.37 ns through
5    core_clk to edge clock       ECLKSYNCB STOP, CLKDIVF RST and ALIGNWD           none, STOP sampled on the falling ECLKI edge         one core_clk period, within a sequencer step             7.20 ns
6    core_clk to mac_tx_clk       time-base core toggle                             captured on the falling mac_tx_clk edge              3 ns, 4 ns from every core_clk edge less 1 ns            1.84 ns
7    mac_tx_clk to core_clk       SYNC sample window                                reloaded on the midway mac_tx_clk edge               7 ns, 8 ns less 1 ns                                     1.22 ns
8    pad to mac_tx_clk            sync_in                                           IDDRX1F, then two register stages before use         one mac_tx_clk period                                    1.32 ns
9    reg_clk to core_clk          register request level and held address and data  two flops on the request level                       one core_clk period for the level, 32 ns for the data    1.30 ns level, 2.18 ns data
10   core_clk to reg_clk          acknowledge level and held read data              two flops on the acknowledge level                   one reg_clk period for the level, 40 ns for the data     1.37 ns level, 1.77 ns data
11   core_clk to reg_clk          core_rst as seen by the register bridge           two flops                                            one reg_clk period                                       1.74 ns
12   pins to reg_clk              spi_sck, spi_cs_n, spi_mosi                       two flops each, a third on SCK for edge detection    one reg_clk period                                       3.76 ns
13   pin to MISO enable           spi_cs_n                                          none, gates the MISO enable directly                 20 ns pad to pad                                         8.98 ns pad to pad
14   PLL to core_clk              pll_lock for led[0]                               one register, quasi-static, cleared with the lock    one core_clk period                                      4.11 ns, the flop of row 27
15   pins and PLL to all domains  reset_n, pll_lock                                 asynchronous assert, release through three flops     assertion rule below                                     8.63 ns into, 14.05 ns through
16   line to edge clock           link_rx pads                                      DELAYF eye training                                  one edge-clock period, eye centred by training           0.77 ns
17   rgmii_rx_clk to core_clk     receive FIFO commit pointer                       held value, toggle through two flops                 one core_clk period, the value is held two or more       1.65 ns
18   core_clk to rgmii_rx_clk     receive FIFO release pointer and toggle acks      held value, toggle through two flops                 one RXC period                                           2.14 ns
19   rgmii_rx_clk to mac_tx_clk   SFD flag                                          toggle through two flops                             one mac_tx_clk period, sets the stamp window             1.01 ns
20   mac_tx_clk to rgmii_rx_clk   ingress stamp and its toggle, RXC loss reset      held value, toggle through two flops                 one RXC period                                           2.40 ns
21   rgmii_rx_clk to core_clk     receive events and good-frame lengths             gray counters and held values with toggles           one core_clk period                                      2.06 ns
22   core_clk to rgmii_rx_clk     enable, port reset, injection arm and mask, core  two flops each, the mask held while the arm crosses  one RXC period                                           7.28 ns
23   rgmii_rx_clk to mac_tx_clk   RXC activity toggle for the loss detector         two flops                                            one mac_tx_clk period                                    1.23 ns
24   core_clk to mac_tx_clk       transmit FIFO commit pointer, enable, mac_reset   held value or level, two flops                       one mac_tx_clk period                                    3.39 ns
25   mac_tx_clk to core_clk       transmit FIFO release pointer, transmit events,   held value, gray counters, two flops                 one core_clk period                                      3.29 ns
                                  RXC loss flag
26   core_clk to mac_tx_clk       local count into mac_time                         loaded on the midway mac_tx_clk edge                 7 ns, 8 ns less 1 ns as row 7                            4.61 ns
27   PLL to core_clk              pll_lock for STATUS                               two flops                                            one core_clk period                                      4.11 ns
28   pad to edge clock            phase pad into its IDDRX2F                        none, sampled on purpose to place the toggle edge    one edge-clock period                                    1.21 ns
29   pins to rgmii_rx_clk         RGMII receive data and control into IDDRX1F       source synchronous, External Interface Timing        half an RXC period                                       1.23 ns
30   core_clk to sclk             phase_offset of the PHASE register                core_clk flop beside the detector, two sclk flops    one sclk period, quasi-static                            1.34 ns
31   rgmii_rx_clk to core_clk     DELAYF CFLAG per RGMII port, ETH_DELAY limit      two flops per flag, then their OR                    one core_clk period, quasi-static                        2.58 ns
32   core_clk to RGMII DELAYF     load, move and direction of the RGMII inputs      held levels and one-cycle pulses from ETH_DELAY      one RXC period, quasi-static                             1.78 ns
===  ===========================  ================================================  ===================================================  =======================================================  ===================================

Rows 1 and 2 hold only in the wanted phase, which bring-up guarantees. Launch
and capture are 8 ns apart on both sides, so the check allows the skew between
the edge-clock and primary-clock trees 4 ns of that window on the setup side
and 4 ns on the hold side. nextpnr models no clock-network skew on this
device, and no figure for the insertion of either tree was found, so the 4 ns
is the plan's allowance and not a device figure. The hold side holds only
because the handoff registers change on E1 alone, so the check also requires
that every launch register of row 1 and every capture register of row 2 takes
its enable from sclk_mid. Row 6 works because every other mac_tx_clk rising
edge lies midway between core_clk edges, and the falling edge 4 ns before it
is clear of every core_clk edge. The change of the sampled toggle, retaken on
the rising edge, marks the midway edge two cycles later, on which the window
is reloaded, so core_clk always takes a window value that is 8 ns old and
8 ns from changing. Rows 6, 7 and 26 keep 1 ns of their window in reserve for
the phase error between PLL outputs, for which no device figure was found. In
rows 9 and 10 the address, data and read data are launched with the handshake
level and held while it is up, so they need no synchronizer of their own.
The swap commands, SWAP_TIME and the banked output settings of the path remap
reach core_clk as register writes through row 9 and need no crossing of their
own. The swap itself, its marker, the bank bit on the lanes and the completion
that clears swap_pending live in core_clk alone, and the timed swap compares
SWAP_TIME with the local count in core_clk.

The pointers of the asynchronous control-frame FIFOs (rows 17, 18, 24 and 25)
jump by a whole frame, so a gray code cannot carry them. Each pointer is held
in a register while a toggle crosses through two flops, and the far side takes
the held value only after it sees the toggle change, at least two of its cycles
after the value settled. The far side's view of a pointer therefore lags by one
handshake, which keeps the free space conservative. The RGMII ingress stamp
(row 20) crosses the same way. Row 26 is the reload of mac_time on the midway
edge, which has the same 8 ns window as the SYNC sample window of row 7.

A reset assertion (rows 4 and 15) is bounded in two parts. It must reach every
asynchronous flop within two periods of that flop's clock. A flop whose data
input comes from an earlier stage of its synchronizer, such as a reset copy
behind the second core_clk stage, must also take the assertion within its
depth in periods of the earliest arrival at the first stage, because that
stage can release one period after a short assertion ends and the copy would
otherwise enter reset after the rest of its domain has left it. An assertion
leaves an asynchronous flop along the path its release takes, which is timed
as an ordinary path, so from there it is bounded by two periods of that flop's
clock and one period of the capturing clock. On seed 5 of the release run the
least margin behind a synchronizer stage was 4.65 ns.

The led[0] register of row 14 is a flop of its own, because it also takes the
asynchronous clear of the lock. In 7bd806a synthesis merged it into the first
flop of row 27, so the table gives that flop's figure for both. The DELAYF move and load inputs
of the link receivers are driven from sclk and step the delay line on their
own edge, so they are listed by the check and not bounded. Those of the RGMII
inputs come from core_clk into I/O logic clocked by RXC, so row 32 bounds them
by one RXC period, although they too act on their own edge.

The synchronizer check (scripts/check_syncs.py, make syncs) reads the packed
netlist that make pack writes, so it needs no placement and runs in make test
on each change. It traces each endpoint input back through LUTs, carry cells
and LUT RAM reads to the flip-flops, pads, PLL lock, DELAYF flags and reset
assertions that launch it, and an input reached from another clock must match
a row of its table, which uses the row numbers of the table above. The first
flop of a synchronizer must be driven by the launching flip-flop or pad itself
with no LUT between, because a LUT whose inputs change on one edge can glitch
and the synchronizer would pass the glitch on as an event. Registers that
sample a held bus straight from its register are held to the same rule, so
logic added later in front of them is seen. Logic is allowed only in rows that
name a held value together with the register that holds it, or a timed
crossing that the routed check bounds. The check fails on an input fed through
logic that its row does not allow, on an input that no row takes or that the
two tables number differently, on a row that takes nothing, and on a cell,
port or clock that it has no model for. Its report is build/synth/syncs.txt.

5 Resets
========

5.1 Reset Tree
--------------

RESET_N and a loss of PLL lock form one asynchronous reset, which is asserted
at once in every PLL domain and released through three flops in each. The reset
of every domain is given in the following table.

====================  ====================================  ====================================  ==========================================================================
Reset                 Source                                Synchronizer                          Resets
====================  ====================================  ====================================  ==========================================================================
core_rst              RESET_N low or PLL unlocked           async assert, three core_clk flops    time base, slot grid, link receivers (core side), routers, crossbar, delay lines, schedulers, link transmitters (core side), registers, counters, register bridge (core side), both bring-up sequencers
mac_rst               RESET_N low or PLL unlocked           async assert, three mac_tx_clk flops  both transmitters, RXC monitors and SYNC sample window, each through a registered copy of its own
reg_rst               RESET_N low or PLL unlocked           async assert, three reg_clk flops     SPI port, register bridge (reg_clk side)
sclk_rst_left, right  bring-up (core_rst, CTRL.side_reset)  async assert, two sclk flops          receive gearboxes, decoders and alignment of the six links, IDDRX2F and ODDRX2F, transmit gearboxes
detector reset        bring-up, each measurement            async assert, two sclk flops          phase detector and sclk_mid of that side
link alignment        enable, relink, loss of alignment     enable and relink taken on E1         that link's eye training and alignment state
rgmii_rx              ETH_CTRL.rx_reset, RXC loss, core     two RXC flops for each source         receive state machine of that port, also held while its FIFO write side is in reset; the FIFO pointers only with core_rst
mac_rst (alone)       CTRL.mac_reset                        eight core_clk cycles, two flops      both transmitters, SYNC capture and mac_time, each through a registered copy of its own; the transmit FIFO pointers only with core_rst
====================  ====================================  ====================================  ==========================================================================

Every domain reset is synchronous inside its domain. The exceptions are the
status LEDs, the interrupt output and the PHY reset outputs, which the falling
PLL lock clears asynchronously, because core_clk stops with the lock. A core reset also holds
both sides in reset, because it restarts both bring-up sequencers, which stop
the edge clocks and hold the dividers. The order after RESET_N rises is
therefore the PLL domains first, then each side's bring-up, then the links'
alignment.

5.2 Reset Alone
---------------

What a reset of each domain alone does in mid-traffic, and the host's view of
an access that meets it, are given in the Slice Specification, section 13, and
the Interface Specification, section 6.

