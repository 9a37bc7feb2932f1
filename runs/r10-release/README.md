# r10 Whole slice routed with the Ethernet side

The whole slice, Ethernet side included, ran with the release flow (`--placer static`, `flow/floorplan.py`,
router1, every clock constrained from the 25 MHz reference, both RGMII receive clocks included, no allow-fail or
allow-unconstrained option), four or more seeds side by side on one core each. The logic had first been brought from
84.9 % to 77.5 % of TRELLIS_COMB (runs/a02-area). Every figure below is nextpnr's routed report unless it is called
an estimate. The timing and crossing checks of every finished seed are in the `*-timing-seed*.txt` and
`*-crossings-seed*.txt` files, named by commit.

## 1 Routing finishes (1a06e83)

At 77.5 % router1 was still slow on every netlist of the first runs of this round. Batches of 1,000 arcs took from
1 s to over 300 s, and after 2,400 s the four seeds of 20708e8 still had 162,615 to 276,437 of about 285,000 arcs
left. Apart from the clocks, one net, core_rst, reached 9,675 pins (7,752 LSR, 996 CE and about 700 LUT inputs) all
over the die. nextpnr promotes only clocks to the global network on this device, so router1 built that tree from
general routing, and every rip-up of it was expensive. Commit 1a06e83 repeats the last stage of the core reset
synchronizer once per unit instance (72 flops, each with the input and asynchronous set of core_rst, so each equals
core_rst in every cycle). The largest reset net is now 1,694 pins, and all four seeds of 1a06e83 routed, with the
edge-strip floorplan of r07 (the gearing of each side in a 30-column strip):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 81.51 | 81.09 | 79.40 | 73.44 |
| sclk_left | 125 | 147.06 | 137.02 | 138.37 | 141.52 |
| sclk_right | 125 | 130.70 | 133.74 | 125.19 | 135.15 |
| mac_tx_clk | 125 | 97.29 | 108.59 | 109.04 | 100.27 |
| rgmii0_rxc | 125 | 119.27 | 110.04 | 95.10 | 128.12 |
| rgmii1_rxc | 125 | 125.42 | 113.80 | 113.70 | 120.98 |
| reg_clk | 50 | 153.78 | 142.45 | 125.94 | 155.28 |
| router1 time | | 3,830 s | 5,886 s | 3,813 s | 3,508 s |

No seed met every clock. No hold or minimum-delay violation was reported, the crossing check passed on all four
(23 pairs each, 1a06e83-crossings-seed*.txt), and the bitstream of seed 4 packed with `ecppack --compress`. The
worst mac_tx_clk path ran from the transmit FIFO's stage register through the MAC's take and the FIFO's
pipeline-free logic to the block RAM read enable (seed 4, 9.97 ns against 8):

    clk-to-q  0.40  0.40 Source core.eth_g[0].tx.fifo.staged.stage_header_TRELLIS_FF_Q.Q
    routing   2.33  2.73 Net core.eth_g[0].tx.fifo.out_header (89,35) -> (75,3)
    ... seven more LUT levels between (72,4) and (75,3) ...
    routing   1.24  9.72 Net core.eth_g[0].tx.fifo.flush_LUT4_D_Z[1] (72,4) -> (73,22)
    setup     0.26  9.97 Source core.eth_g[0].tx.fifo.ram.0.1.CEB

The receive clocks failed on paths spread over the die, for example on seed 3 (10.52 ns):

    routing   3.05  3.44 Net core.eth_g[0].rx.line_byte[1] (36,42) -> (61,3)
    routing   3.68  8.31 Net core.eth_g[0].rx.sfd_found (61,3) -> (106,41)
    routing   2.03 10.52 Net core.eth_g[0].rx.at_stamp_LUT4_B_Z (106,41) -> (110,7)

## 2 Placement beside the pins (855508c)

A placement of seed 2 written with `--no-route`, read by a throwaway static estimate (LUT 0.40 ns, 0.30 ns plus
0.07 ns per tile of Manhattan distance per net), showed where the long paths came from. Each receiver's gearing had
been pulled to the top corners of its strip (link 0 at a median row of 4, its pins on row 53), single MAC
flip-flops sat tens of tiles from their logic (port 0's rd_drop at (111,47), its FIFO logic at (70,4)), and the SYNC
pad's IDDRX1F on the bottom edge took its reset from the mac_tx_clk reset logic near the top (14.09 ns estimated).

Commit 855508c keeps each link's gearing and transmitter within ten rows of its own pins, each side's bring-up in a
24-column strip, and each RGMII port's receive and transmit logic in a box from its pins down to the first block
RAM row, and leaves the SYNC capture without a reset. Two of its seeds routed:

| Clock | Target | Seed 1 | Seed 2 |
|---|--:|--:|--:|
| core_clk | 62.5 | 72.62 | 75.29 |
| sclk_left | 125 | 149.19 | 172.41 |
| sclk_right | 125 | 161.92 | 150.01 |
| mac_tx_clk | 125 | 78.35 | 89.17 |
| rgmii0_rxc | 125 | 149.72 | 138.39 |
| rgmii1_rxc | 125 | 153.37 | 150.38 |
| reg_clk | 50 | 133.62 | 129.79 |
| router1 time | | 6,262 s | 5,143 s |

The receive clocks rose from 95.10 to 128.12 MHz on 1a06e83 to 138.39 to 153.37 MHz, and both sclk from 125.19 to
147.06 MHz to 149.19 to 172.41 MHz. mac_tx_clk still failed: on seed 2 through the FIFO handshake of
section 1, and on seed 1 through the time base's half-cycle path from its falling-edge sample of the core toggle,
which had been placed 28 columns and 49 rows from the logic it feeds (6.38 ns against 4):

    clk-to-q  0.40  0.40 Source core.timebase.toggle_fall_TRELLIS_FF_Q.Q
    routing   3.74  4.13 Net core.timebase.toggle_fall (43,72) -> (71,23)
    routing   2.07  6.38 Net core.timebase.at_mid (71,23) -> (57,45)

The crossing check failed on both seeds, on '<async>' to mac_tx_clk (11.70 and 10.40 ns against 8), which is the
asynchronous assertion of the core reset copies into a mac_tx_clk reset flop inside port 0's box, and on seed 2 on
core_clk to sclk_right (4.67 ns against 4), which is the asynchronous assertion of the bring-up's detector reset.
nextpnr reports one maximum per clock pair, so these reset assertions, which need no bound because their release
passes two flops, share the bound of the data handoffs (doc/known_issues.rst).

Seeds 3, 4 and 6 of this netlist stalled in the strict legaliser for over 20 minutes and were stopped, and seed 5
was stopped while routing to free a core (41,787 arcs left after 3,708 s).

## 3 mac_tx_clk (5c9de30, d9f7756, 7f37c1f)

Commit 5c9de30 lets the transmit FIFO issue a read only into a pipeline slot that is free whatever the MAC takes in
that cycle. The MAC reads a word every other byte, so the FIFO still keeps up, and rd_ready no longer reaches the
RAM enable or the read pointer. Commit d9f7756 registers rd_ready from the MAC's next-state terms, so it starts at a
flip-flop and equals its former combinational form in every cycle, which a simulation check asserts. Out of
context, rgmii_tx reaches 195.85 MHz on mac_tx_clk and the FIFO alone 197.01 MHz on its read clock (runs/ooc,
section 13).

With these, seed 4 of d9f7756 with the port boxes met every clock except mac_tx_clk, whose worst path was the time
base's half-cycle path of section 2 (5.51 ns against 4, 90.76 MHz):

    clk-to-q  0.40  0.40 Source core.timebase.toggle_fall_TRELLIS_FF_Q.Q
    routing   3.07  3.46 Net core.timebase.toggle_fall (49,54) -> (70,11)
    routing   1.87  5.51 Net core.timebase.at_mid (70,11) -> (69,42)

| Clock | Target | d9f7756 seed 4, port boxes |
|---|--:|--:|
| core_clk | 62.5 | 72.47 |
| sclk_left | 125 | 152.91 |
| sclk_right | 125 | 159.41 |
| mac_tx_clk | 125 | 90.76 |
| rgmii0_rxc | 125 | 146.07 |
| rgmii1_rxc | 125 | 149.01 |
| reg_clk | 50 | 124.64 |
| router1 time | | 4,670 s |

Its crossing check failed only on '<async>' to mac_tx_clk (11.09 ns against 8), again the asynchronous assertion of
the core reset into a mac_tx_clk reset flop, which sat in port 0's box at (18,5), 65 tiles from its source.

Commit 7f37c1f retakes the falling-edge sample on the rising edge and registers the midway mark two cycles on, so
only a flop follows the falling edge (doc/clocks.rst, section 4). The placer's mac_tx_clk estimate of the links-only
floorplan went from 41.5 to 100.6 MHz on d9f7756 to 85.5 to 98.9 MHz on 7f37c1f, and the time base alone reaches
285.39 MHz on mac_tx_clk (runs/ooc, section 13).

## 4 The strict legaliser and the port boxes

With the port boxes, most seeds stalled in the strict legaliser. Variants of the floorplan were placed with
`--no-route` on seeds 1 and 2 of 5c9de30, both of which had stalled with the committed boxes, and a run was called
stalled when the legaliser had not finished after 12 minutes (the seeds that legalised did so within about 7):

| Netlist | Floorplan | Seeds legalised | Seeds stalled |
|---|---|---|---|
| 855508c | link and port boxes | 1, 2, 5 | 3, 4, 6 |
| 5c9de30 | link and port boxes | 3, 4 | 1, 2 |
| 5c9de30 | link boxes only | 1, 2 | none |
| 5c9de30 | port boxes only | none | 1, 2 |
| 5c9de30 | port boxes without their block RAMs | none | 1, 2 |
| 5c9de30 | port boxes side by side, not overlapping | none | 1, 2 |
| 5c9de30 | port boxes 34 rows deep | none | 1, 2 |
| d9f7756 | link and port boxes | 4, 7, 9, 10 | 1, 2, 3, 5, 6, 8 |
| d9f7756 | link boxes and receive-only port boxes | 1 | none; seed 2 was stopped undecided after 6 minutes |
| d9f7756 | link boxes only | 1, 2, 3, 4 | none |

The port boxes caused the stalls, and neither their block RAMs, their overlap nor their depth did. The cause inside
the legaliser was not found.

## 5 The links-only floorplan (b8e0a29 on d9f7756, and 7f37c1f)

Commit b8e0a29 drops the port boxes and keeps the link boxes and bring-up strips, and every seed tried then
legalised. The placer's estimates, in MHz, of d9f7756 with this floorplan and of 7f37c1f, the final netlist:

| Clock | Target | d9f7756 seed 1 | seed 2 | seed 3 | seed 4 | 7f37c1f seed 1 | seed 2 | seed 3 | seed 4 |
|---|--:|--:|--:|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 65.0 | 55.8 | 53.8 | 60.2 | 59.3 | 61.6 | 55.8 | 61.0 |
| sclk_left | 125 | 161.9 | 159.8 | 161.4 | 150.8 | 139.2 | 169.3 | 150.9 | 141.6 |
| sclk_right | 125 | 155.3 | 144.1 | 164.7 | 175.3 | 151.4 | 145.9 | 153.7 | 164.6 |
| mac_tx_clk | 125 | 58.7 | 41.5 | 77.3 | 100.6 | 93.6 | 85.5 | 98.9 | 91.5 |
| rgmii0_rxc | 125 | 77.8 | 77.9 | 69.9 | 122.2 | 90.7 | 60.0 | 70.1 | 94.4 |
| rgmii1_rxc | 125 | 97.9 | 88.8 | 107.0 | 108.4 | 120.6 | 98.5 | 83.7 | 94.4 |
| reg_clk | 50 | 120.7 | 121.6 | 106.3 | 118.8 | 152.7 | 110.0 | 102.9 | 88.3 |

On the seeds that finished in this round the routed figures were 0.91 to 1.50 times these estimates, most often
1.2 to 1.5 times. Without the port boxes the receive clocks fall back towards their 1a06e83 estimates.

Seed 1 of d9f7756 routed in 5,404 s (placement in `placement-d9f7756-seed1.png`):

| Clock | Target | d9f7756 seed 1 |
|---|--:|--:|
| core_clk | 62.5 | 78.54 |
| sclk_left | 125 | 155.79 |
| sclk_right | 125 | 155.50 |
| mac_tx_clk | 125 | 91.91 |
| rgmii0_rxc | 125 | 113.60 |
| rgmii1_rxc | 125 | 135.50 |
| reg_clk | 50 | 156.08 |

mac_tx_clk failed on the time base's half-cycle path (5.44 ns against 4), which 7f37c1f removes, and rgmii0_rxc on
port 0's SFD stamp enable, spread over 51 columns without a box (8.80 ns):

    routing   2.58  6.35 Net core.eth_g[0].rx.sfd_found (55,7) -> (82,24)
    routing   2.27  8.80 Net core.eth_g[0].rx.at_stamp_LUT4_B_Z (82,24) -> (106,15)

The crossing check failed only on '<async>' to mac_tx_clk (8.89 ns against 8), the same reset assertion. No hold
violation was reported, and the bitstream packed with `ecppack --compress` (1.7 MB).

Seeds 3 and 4 of d9f7756 had 35,456 and 35,811 arcs left after about 6,650 s, and seed 2 made no progress at
207,070 arcs after 2,000 s and was stopped. Of 7f37c1f, seed 2 made no progress at 208,034 arcs after 2,000 s and
was stopped, and seeds 1, 3 and 4 had 64,350, 78,069 and 64,421 arcs left after about 5,400 s, so the final
netlist has no routed figure in this record. router2 (`--threads 4`) on seeds 1 and 4 of 7f37c1f still had 27,370
and 30,065 overused wires at iterations 8 and 6 and was stopped. The committed seed is 1, which routed on 1a06e83, on 855508c and on d9f7756 with the links-only floorplan.

## 6 Against r07

r07 routed the IQ path alone. The slice with the Ethernet side, against it:

| Figure | r07 (8e804e1, seeds 2 to 4) | r10 (eight routed seeds) |
|---|--:|--:|
| TRELLIS_COMB | 66,452 (79 %) | 64,761 to 64,770 (77.4 %); 64,657 on 7f37c1f |
| TRELLIS_FF | 36,618 | 47,164 to 47,166; 47,168 on 7f37c1f |
| DP16KD | 110 | 166 |
| core_clk | 75.68 to 81.10 MHz | 72.47 to 81.51 MHz |
| sclk_left | 152.00 to 166.72 MHz | 137.02 to 172.41 MHz |
| sclk_right | 152.79 to 158.78 MHz | 125.19 to 161.92 MHz |
| mac_tx_clk | 277.32 to 387.90 MHz, time base only | 78.35 to 109.04 MHz |
| rgmii0_rxc, rgmii1_rxc | not built | 95.10 to 153.37 MHz |
| reg_clk | 183.08 to 194.51 MHz | 124.64 to 156.08 MHz |
| router1 time | 907 to 1,336 s | 3,508 to 6,262 s |


## 7 Earlier runs of this round

These runs came before 1a06e83 and decided the changes above. All used the same placer and router settings.

| Netlist | Floorplan | Result |
|---|---|---|
| 222e8f3 (r09), heap placer | regions and counter rows | seeds 1 and 2 stopped with "Unable to find legal placement" for a gear flip-flop of the right edge region |
| 222e8f3, seed 2, static | regions, rows and two Ethernet transmit regions | strict legaliser stalled on 74,131 cells for over 10 minutes, stopped |
| receiver and output-port changes (65,096 COMB) | regions and rows | seeds 1 to 4: 138,945 to 272,514 arcs left after about 3,500 s, stopped |
| receiver, output-port and shared changes (64,662 COMB), router2, seed 2 | regions and rows | overused wires 15,422 at iteration 9 and 15,915 at iteration 13, stopped |
| the same, seed 2, router1 | regions only | 27,734 arcs left after 5,375 s, stopped |
| 20708e8 | regions and rows | 162,615 to 276,437 arcs left after about 2,400 s, stopped |
| 20708e8, seeds 1 to 4 | regions, and the Ethernet FIFO block RAMs in row 22 | estimates no better (mac_tx_clk 66.5 to 78.3 MHz), 81,753 to 280,385 arcs left, stopped |

The counter rows of r09 were dropped in 1a06e83. They had let the strict legaliser finish at 85 %, but at 77.5 %
it finishes without them, and the fastest runs were without rows.

## 8 Not checked

Clock-network skew, and hold with it, which nextpnr does not model for this device. The phase-detect decision
margin, which depends on routed pad loop delays that nextpnr does not report. The routed delays of the data
crossings of a clock pair whose reported maximum is a reset assertion ('<async>' to mac_tx_clk after 1a06e83). The
bitstreams of the routed seeds other than 1a06e83 seed 4 and d9f7756 seed 1. Any routed figure of 7f37c1f. The
static estimate used to find the causes above is not part of the project, and the stopped seeds were not rerun.
