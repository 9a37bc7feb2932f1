=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Floorplan
-------------------------------------------------------

1 Placement Regions
===================

The slice is placed by nextpnr-ecp5's static placer with a small set of
regions, written by flow/floorplan.py and applied before placement
(``--pre-place``). Everything not named below is left to the placer. The device
grid is 125 columns by 94 rows of tiles. The links enter on the left edge
(bank 6, links 0 to 5) and the right edge (bank 3, links 6 to 11), and the
RGMII ports on the top edge (banks 0 and 1).

The regions and the cells they hold are given in the following table.

==========================  =================================  ===============================================  =========================================================
Region                      Tiles                              Cells                                            Reason
==========================  =================================  ===============================================  =========================================================
link0 to link5              columns 1 to 24, pin row +-10      each link's receive gearing and its transmitter   sclk paths from the IOLOGIC to the gearbox stay short
link6 to link11             columns 102 to 125, pin row +-10   as above, right side                             as above
left_edge, right_edge       columns 1 to 24, 102 to 125,       each side's phase pad stage (about 20 cells)     the paths from the phase pad's IDDRX2F and to its output stay short
                            pad row 83 +-8
ram_eth_g[p].rx, .tx        RAM row 22, a stretch per FIFO     the two block RAMs of each port FIFO             the MAC logic follows its RAMs and pins to the top edge
==========================  =================================  ===============================================  =========================================================

The link pin rows are 53, 56, 71, 74, 77 and 80 on both edges. The RAM
stretches lie within two columns of the span of their FIFO's own pins: receive
port 0 in columns 53 to 65, receive port 1 in 70 to 81, transmit port 0 in 28
to 47 and transmit port 1 in 82 to 94. tests/flow/test_floorplan.py checks the
link rows and the RAM stretches against the pin positions of the device
database.

The phase pad stage of a side is the flops that register each IDDRX2F word
(last_bit, word_change, word_single, word_position, word_frame) with the LUTs
up to two levels before them, the frame, reference and toggle flops with
their LUTs, and the LUT that drives the pad. flow/floorplan.py finds them by
cell name and by tracing the pad's input net. The rest of the bring-up is
left to the placer.

Cells of the I/O types (TRELLIS_IO, DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F,
ODDRX2F and the IOLOGIC sites) are never constrained, because the pins place
them.

2 Why the Links Are Boxed
=========================

Each link's gearing runs on its side's sclk at 125 MHz straight from the
IDDRX2F and into the ODDRX2F. Left to itself, the placer pulled the receive
gearing of several links to the top corners, up to 75 rows from their pins,
and sclk missed its target (runs/r10-release). The boxes keep every sclk path
of a link within about ten rows of its pins. The core_clk side of each link
(alignment, router, delay line and scheduler) is not boxed.

2.1 Bring-Up Beside the Phase Pads
----------------------------------

The phase detector runs on sclk from the phase pad's IDDRX2F through eight LUT
levels to sclk_mid. With the bring-up spread over the 94-row edge strip, that
path missed sclk on four of the five seeds of the release run (119.33 to 123.33
MHz). With each side's bring-up within eight rows of its pad, seed 4 reached
148.83 and 133.21 MHz, but seed 2 still missed sclk_left at 122.47 MHz, because
the path stays eight LUT levels deep inside the box (runs/r13-release, sections
1 and 5). With the edge position registered one stage beside the pad
(b0810ea) the path starts at a fabric flop inside the box, and every finished
seed met sclk: four of four on 47973a6 (runs/r14-detector-stage) and five of
five on 4d8d379 (runs/r15-release). The mean-position detector of d996d14 has
about a hundred more LUTs per side, and its run update is 10 LUT levels deep in
the synthesized slice. On the release commit 7bd806a the three seeds that
finished routing met sclk with that path as their worst, least 127.02 MHz on
seed 3's sclk_left, and seeds 1 and 4 had not finished routing after 8,700 s
(runs/r16-release).

2.2 Only the Pad Stage Beside the Pads
--------------------------------------

With the whole bring-up held in the strips, the doubled detector of d996d14
lengthened the placed wiring of the whole slice, not of the strips. Over five
seeds each, the placer's wire length rose from 592,000 to 604,000 on 4d8d379
to 614,000 to 622,000 on 7bd806a, most of it in the output ports, whose delay
line RAMs spread over more RAM rows. The strips stayed below the mean wire
demand of the die, with their logic fill unchanged at 75 to 84 %
(runs/r17-routing, section 1).

The strips now hold only the pad stage (section 1). The run update no longer
needs to sit beside the pad, because it starts at the registered word and is
6 LUT levels deep (Clock and Reset Plan, section 3.2). With the pad stage
alone in the strips, the five seeds of 81c379c place at 580,946 to 594,937,
and the output ports take about 30,000 less wire than on 4d8d379. With no
bring-up region at all, the seed tried placed at 600,834 with an estimated
sclk_left of 117.30 MHz, so the pad stage stays boxed.

3 Why Only the Port RAMs Are Placed
===================================

The RGMII receive and transmit logic runs at 125 MHz and needs to sit near the
top edge. The static placer legalises the block RAMs first and then holds them
fixed, so a RAM placed beside the pins draws the logic around it without a
region for that logic. With the port RAMs in RAM row 22 beside their pins,
mac_tx_clk went from 78.35 to 109.04 MHz to 115.31 to 127.18 MHz
(runs/r11-release), and the legaliser finished on every seed tried.

4 Tried and Not Adopted
=======================

The floorplans below were placed and dropped. Each is recorded in the run named.

=========================================  =====================  ==============================================================================
Floorplan                                  Run                    Result
=========================================  =====================  ==============================================================================
Each half of the links in its half die     r03-half-floorplan     strict legaliser did not finish in 16 minutes with 86 % of the logic boxed
Counter block position sets in rows        r09, r10-release       let the legaliser finish at 85 % logic, not needed at 77.5 %, where the
                                                                  fastest runs were without them
Box per RGMII port, both directions        r10-release            legaliser stalled on 11 of 20 seeds; where it finished, receive clocks passed
Box per RGMII port, receive side only      r11-release            legaliser stalled on all 8 seeds, with or without the FIFO
Box for the counter block                  r12-release            receive clocks better in the estimate, core_clk 15 MHz worse, two of three
                                                                  seeds stalled in the legaliser
=========================================  =====================  ==============================================================================

nextpnr's static placer takes region constraints only in its strict
legaliser, which searches at random around each cell's analytical position.
Why that search does not end with the port boxes was not found (known issue
W-33).
