# r11 Whole slice: the receive and transmit MAC paths, and the port RAMs beside the pins

The whole slice ran with the release flow of r10 (`--placer static`, `flow/floorplan.py`, router1, every clock
constrained, both RGMII receive clocks included, no allow-fail or allow-unconstrained option), seeds side by side on
one core each. Every figure is nextpnr's routed report unless it is called an estimate. Estimates are the placer's
own figures after placement, or, where a path is named, the throwaway static estimate of r10 (LUT 0.40 ns, 0.30 ns
plus 0.07 ns per tile of Manhattan distance per net) on a placement written with `--no-route`; neither is part of
the project. The timing and crossing checks of every finished seed are in the `*-timing-seed*.txt` and
`*-crossings-seed*.txt` files, named by commit.

## 1 The registered midway mark routed (f59c827)

f59c827 carries the registered midway mark of 7f37c1f and nothing else that reaches the netlist. Five seeds ran
side by side with the links-only floorplan of b8e0a29. Seed 1 finished routing in 4,448 s:

| Clock | Target | f59c827 seed 1 |
|---|--:|--:|
| core_clk | 62.5 | 75.04 |
| sclk_left | 125 | 162.97 |
| sclk_right | 125 | 154.73 |
| mac_tx_clk | 125 | 121.29 |
| rgmii0_rxc | 125 | 120.51 |
| rgmii1_rxc | 125 | 138.20 |
| reg_clk | 50 | 158.98 |

No hold or minimum-delay violation was reported. The time base's half-cycle path is gone, and mac_tx_clk now failed
in the transmit FIFO: from the staged word through its parity check, the flush and the pipeline clear to a reset
input (8.24 ns against 8):

    clk-to-q  0.40  0.40 Source core.eth_g[1].tx.fifo.staged.stage_word_TRELLIS_FF_Q_7.Q
    routing   1.22  1.61 Net core.eth_g[1].tx.rd_data[6] (21,13) -> (35,13)
    ... five LUT levels of the parity check and the flush between (35,13) and (71,6) ...
    routing   0.46  7.96 Net core.eth_g[1].tx.fifo.header_count_TRELLIS_FF_Q_LSR (71,6) -> (69,7)
    setup     0.29  8.24 Source core.eth_g[1].tx.fifo.header_count_TRELLIS_FF_Q_1.LSR

rgmii0_rxc failed from the receive reset through the frame's outcome flags and the push decision to the enables of
the write queue (8.30 ns):

    clk-to-q  0.40  0.40 Source core.eth_g[0].rx.parse.rst_TRELLIS_FF_Q.Q
    ... seven LUT levels, frame_byte, below_max, at_max, has_word, push ...
    routing   1.49  8.30 Net core.eth_g[0].rx.push_LUT4_D_Z (70,15) -> (58,4)
    setup     0.00  8.30 Source core.eth_g[0].rx.queue[1]_TRELLIS_FF_Q_10.CE

The crossing check passed 22 of 23 pairs and failed '<async>' to mac_tx_clk at 8.28 ns against 8, where the
reported maximum is the reset assertion from the reset_n pad at (114,95) through the reset-set LUT to the LSR of
the mac_tx_clk reset synchronizer at (113,4) (W-34). Seeds 2 to 5 had 35,268, 79,852, 47,995 and 30,329 arcs left
after about 4,900 s and were stopped to free their cores for the netlists below.

## 2 The MAC paths (e40f400 to a27b7fa)

Each change below was found on a routed report or on a placement written with `--no-route`, and each is checked by
the MAC unit tests and the nineteen CI cases.

| Commit | Change | Path it takes away |
|---|---|---|
| e40f400 | frame_stamp loads while at_stamp is set; the header and the good-frame record one cycle after end_ok | sfd_found and end_ok through a LUT to 32 + 61 enables far from the byte counter (8.80 ns on d9f7756 seed 1) |
| c0f3b5b | pushing registered from the next state; push_last and push_second stand for a push count of 1 and 2; the head's length flags taken while the head waits | the state through the shared pushing LUT and whole-count compares to rd_ready (nine levels, 11.4 ns estimated) |
| 64543d8 | each push staged in a register before the write queue; the staged word counts against the free space | the outcome flags through the push decision to the queue enables (section 1) |
| 90e63b3 | the parity flag of the RAM word taken into a register beside the staged word | the parity check and flush to the pipeline clear (section 1) |
| a27b7fa | the receive line taken from the IDDRX1F outputs at the pins; stamp latency 28 ns instead of 36 | line registers placed 50 rows from their pins (12.9 to 14.2 ns estimated on 90e63b3 seed 1) |

The simulation checks beside rd_ready now also stop when pushing, the push-count flags or the head flags differ from
their combinational forms, and the FIFO stops when the staged parity flag differs from the staged word. Each was
seen to stop on a planted fault (a wrong push-count compare, pushing taken from T_DATA alone, an inverted head flag,
the parity flag tied low). With two words of the receive queue's free-space margin taken away, the MAC tests fail
on overrun frames. The MAC testbench drives mac_rst 1 ps after a mac_tx_clk edge, as the synchronizer register
that drives it does in the slice; the zero-delay drive raced the new pushing check in Verilator.

## 3 Boxes for the port logic, and the port RAMs

Boxes for the receive logic beside each port's pins were tried again on e40f400, with `--no-route` and a 30-minute
limit, on seeds 1 to 4: the receive side of each port in columns 44 to 67 and 68 to 90, rows 1 to 23, and the
same without the FIFO. All eight runs were still in the strict legaliser at 30 minutes. nextpnr's static placer
(common/place/placer_static.cc in the nextpnr source, read for this round) takes region constraints only in the
legaliser: the analytical placement ignores them, and the legaliser searches for a bel at random around each cell's
analytical position, widening the radius and ripping up other cells as it goes. A MAC whose logic the analytical
placement put tens of tiles from its box therefore needs a wide search for each of about 1,400 cells. The same file
shows that block RAMs are legalised first, once their overlap is below 15 %, and then stay fixed while the logic
is placed around them.

Commit 0dc31f3 keeps each port FIFO's two block RAMs in a stretch of the top RAM row (row 22) within two columns of
the FIFO's own pins and leaves the logic free. The placer's estimates of 90e63b3, in MHz, on five seeds:

| Clock | Target | Links-only floorplan | With the port RAM stretches |
|---|--:|--:|--:|
| core_clk | 62.5 | 49.84 to 65.85 | 51.93 to 68.96 |
| mac_tx_clk | 125 | 84.05 to 106.83 | 94.38 to 103.27 |
| rgmii0_rxc | 125 | 59.52 to 90.67 | 70.44 to 94.54 |
| rgmii1_rxc | 125 | 85.02 to 124.44 | 91.79 to 130.38 |

All five seeds with the stretches legalised. The links-only seeds were stopped; seed 4 had made no progress at
151,253 arcs after 2,203 s. The 90e63b3 seeds with the stretches ran with a floorplan that differs from 0dc31f3
only in a comment.

## 4 The release netlist (a27b7fa)

a27b7fa carries every change of section 2 and the port RAM stretches of 0dc31f3; e80ef46 synthesizes to the same
netlist (runs/s06-release-simulation). Five seeds ran side by side. Seeds 1, 3, 4 and 5 finished routing; seed 2
still had 27,748 arcs left after 7,557 s and was stopped.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 71.75 | 70.15 | 74.67 | 77.90 |
| sclk_left | 125 | 159.24 | 169.55 | 164.96 | 164.37 |
| sclk_right | 125 | 162.89 | 171.26 | 153.92 | 143.25 |
| mac_tx_clk | 125 | 121.92 | 127.18 | 115.31 | 124.88 |
| rgmii0_rxc | 125 | 131.77 | 111.67 | 110.36 | 127.13 |
| rgmii1_rxc | 125 | 128.82 | 149.30 | 134.44 | 107.39 |
| reg_clk | 50 | 163.32 | 141.54 | 117.33 | 150.31 |
| router1 time | | 6,777 s | 7,159 s | 6,081 s | 4,124 s |

No seed met every clock; seeds 1 and 3 each missed one. The packed logic is 64,729 TRELLIS_COMB (77.4 %), 47,194 TRELLIS_FF and 166 DP16KD. No
hold or minimum-delay violation was reported, the crossing check passed all 23 pairs on every routed seed (the
'<async>' to mac_tx_clk maximum at 4.67 to 6.48 ns against 8), and the bitstream of seed 1 packed with
`ecppack --compress` (1.7 MB). Seed 1 met every clock but mac_tx_clk, whose worst path is the staged parity flag
of port 1's transmit FIFO, from the block RAM's clock-to-output (8.20 ns):

    clk-to-q  4.26  4.26 Source core.eth_g[1].tx.fifo.ram.0.0.DOB6
    routing   1.05  5.32 Net core.eth_g[1].tx.fifo.ram_q[6] (87,22) -> (87,21)
    ... three more LUT levels of the parity ...
    routing   1.06  7.90 Net core.eth_g[1].tx.fifo.staged.stage_bad_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (87,21) -> (85,18)
    setup     0.00  8.20 Source core.eth_g[1].tx.fifo.staged.stage_bad_TRELLIS_FF_Q.DI

The other misses are single cells placed tens of tiles from their logic. On seed 4 the mac_tx_clk reset OR of
port 0 (at (79,8)) reached the time base's SYNC window at (21,72) (8.67 ns), and the receive reset of port 0 went
through the SFD flag to a byte register at (86,51) (9.06 ns). The error-injection flag of a receive FIFO, a
flip-flop whose clear loops back through the logic beside the port, was placed far from it on seeds 1, 3 and 5:
both ports' on seed 1, still inside the period (7.59 and 7.76 ns), port 0's at (13,47) on seed 3 (8.95 ns), and
port 1's at (116,59) on seed 5 (9.31 ns), 45 columns from its logic:

    clk-to-q  0.40  0.40 Source core.eth_g[1].rx.fifo.inj_pending_TRELLIS_FF_Q.Q
    routing   3.90  4.30 Net core.eth_g[1].rx.fifo.inj_pending (116,59) -> (71,20)
    ... the apply and clear LUTs ...
    routing   3.68  9.02 Net core.eth_g[1].rx.fifo.inj_pending_TRELLIS_FF_Q_LSR (71,20) -> (116,59)
    setup     0.29  9.31 Source core.eth_g[1].rx.fifo.inj_pending_TRELLIS_FF_Q.LSR

The same RAM path limited both routed seeds of 90e63b3 with the port RAM stretches (seed 5: every clock but
mac_tx_clk at 121.71 MHz, 8.22 ns; seed 2: mac_tx_clk 118.62 and rgmii0_rxc 114.97, whose line register still sat
at (26,9), 29 columns from its pins, before a27b7fa). 164a3e0, on a side branch, takes one parity flag per byte,
three LUT levels from the RAM instead of four. Its five seeds were still routing when this record was written
(36,026 to 74,164 arcs left after about 3,800 s), so it has no routed figure, and it is not on the main line.

## 5 Against r10

| Figure | r10 (eight routed seeds of 1a06e83, 855508c, d9f7756) | r11, a27b7fa |
|---|--:|--:|
| TRELLIS_COMB | 64,761 to 64,770 (77.4 %) | 64,729 (77.4 %) |
| TRELLIS_FF | 47,164 to 47,166 | 47,194 |
| DP16KD | 166 | 166 |
| core_clk | 72.47 to 81.51 MHz | 70.15 to 77.90 MHz |
| sclk_left | 137.02 to 172.41 MHz | 159.24 to 169.55 MHz |
| sclk_right | 125.19 to 161.92 MHz | 143.25 to 171.26 MHz |
| mac_tx_clk | 78.35 to 109.04 MHz | 115.31 to 127.18 MHz |
| rgmii0_rxc | 95.10 to 149.72 MHz | 110.36 to 131.77 MHz |
| rgmii1_rxc | 113.70 to 153.37 MHz | 107.39 to 149.30 MHz |
| reg_clk | 124.64 to 156.08 MHz | 117.33 to 163.32 MHz |
| crossing check | failed '<async>' to mac_tx_clk on every seed after 1a06e83 | 23 of 23 pairs on every routed seed |
| router1 time | 3,508 to 6,262 s | 4,124 to 7,159 s |

## 6 Not run or not read

The static estimate is not part of the project, and its figures are used only to find paths. The stopped seeds
were not rerun. The bitstreams of seeds other than the committed one were not packed. The nextpnr source was read
for the placer's order of legalisation, not for the cause of the stall inside the legaliser's search.
