# r12 Whole slice: the paths of the routed r11 seeds

The whole slice ran with the release flow of r11 (`--placer static`, `flow/floorplan.py` with the port RAM
stretches, router1, every clock constrained, both RGMII receive clocks included, no allow-fail or
allow-unconstrained option), five seeds side by side on one core each. Every figure is nextpnr's routed report
unless it is called an estimate. Estimates are the placer's own figures after placement, or, where a path is named,
the throwaway static estimate of r10 on a placement written with `--no-route`; neither is part of the project. The
timing and crossing checks of every finished seed are in the `*-timing-seed*.txt` and `*-crossings-seed*.txt` files,
named by commit.

## 1 Changes

Each change answers a path of the routed a27b7fa seeds (runs/r11-release, section 4), or a finding of a scan of
seed 1 for flip-flops whose LSR no other flip-flop shares. Such a flip-flop needs a slice whose LSR is free, and the
scan found every one of them placed 44 to 125 tiles from its logic.

| Commit | Change | Path it takes away |
|---|---|---|
| a50d38a | the staged word's four nibble parities taken one LUT after the RAM, the check finished from flip-flops | the RAM's 4.26 ns clock-to-output through four parity LUT levels (8.20 ns, seed 1) |
| a50d38a | the FIFO injection flag cleared through its data input | the flag placed 45 to 60 tiles from its port (8.95 and 9.31 ns, seeds 3 and 5) |
| 9106114 | one registered copy of the mac_tx_clk reset per user | the OR of the two resets across the die to the SYNC window (8.67 ns, seed 4) |
| 2a15f90 | head_open and rd_drop of each transmitter, rd_hold of each receiver cleared or set through their data inputs | the same kind of flip-flop placed up to 125 tiles from its logic (scan of seed 1) |
| 2a15f90 | the parser's byte position taken from its index alone | the SFD flag through the position multiplexer into the index carry chain (7.87 ns, seed 5) |

The ptp_fix testbench had driven the parser with its start in the cycle of the first byte, which the parser's
new position no longer takes; the testbench now feeds its reference parser one cycle late (f1f77db), and its planted
fault in the event-type compare is still caught. The RTL of f1f77db is that of 9106114, and f1f77db synthesizes to
a netlist byte for byte the same as the one routed here.

The MAC reset now reaches the transmitters one mac_tx_clk cycle later. The model's cut and restart figures moved by
8 ns (56b648d), and the specification says so. Two new simulation checks stop when the staged nibble parities
differ from the staged word, and when the parser sees the SFD flag and a frame byte in one cycle. Each was seen to
stop on a planted fault (the top nibble's parity tied low, and frame_byte also set on the SFD). The reset copies of
a50d38a, one five-bit register, were merged into one flip-flop; 9106114 writes one block per copy, and
scripts/check_copies.py now fails a netlist whose copies were merged (it failed on a50d38a's).

## 2 A box for the counter block

The placements of 9106114 seed 2 (written with `--no-route`) showed the counter block's 5,994 flip-flops and 3,767
TRELLIS_COMB in rows 11 to 42 across the middle of the die, above both ports, and 213 cells of port 0's receiver
beyond row 30, most of them wide registers with an enable of their own (commit_head, frame_stamp, the FIFO's
header_word and head, the write queue). nextpnr allows one clock and one LSR per logic tile, so a receive-clock
register needs a tile whose flip-flops all run on that clock. A trial floorplan, not committed, boxed the counter
block's logic in columns 25 to 100, rows 28 to 62, on the same netlist with `--no-route`. The placer's estimates in
MHz:

| Clock | Target | Seed 2 without the box | Seed 2 with the box |
|---|--:|--:|--:|
| core_clk | 62.5 | 66.12 | 50.84 |
| mac_tx_clk | 125 | 102.90 | 119.23 |
| rgmii0_rxc | 125 | 94.54 | 159.21 |
| rgmii1_rxc | 125 | 108.71 | 148.10 |
| reg_clk | 50 | 115.69 | 69.94 |

The receive clocks gain, but core_clk loses 15 MHz, on the Ethernet forwarder's port priority stretched across the
die, and seeds 3 and 5 with the box made no progress in the strict legaliser for 19 minutes and were stopped. The
box is therefore not in the floorplan.

## 3 The release netlist (9106114)

9106114 carries every change of section 1 with the committed floorplan (link boxes, bring-up strips and port RAM
stretches). Five seeds ran side by side and all five finished routing.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 78.38 | 75.15 | 73.38 | 75.26 | 75.35 |
| sclk_left | 125 | 159.18 | 156.74 | 148.90 | 152.63 | 151.24 |
| sclk_right | 125 | 168.04 | 158.40 | 160.05 | 165.32 | 154.20 |
| mac_tx_clk | 125 | 155.16 | 153.05 | 148.15 | 139.49 | 147.69 |
| rgmii0_rxc | 125 | 121.04 | 128.04 | 159.03 | 145.60 | 125.99 |
| rgmii1_rxc | 125 | 163.59 | 159.03 | 157.93 | 166.75 | 155.13 |
| reg_clk | 50 | 161.84 | 137.93 | 140.94 | 122.52 | 126.26 |
| router1 time | | 6,877 s | 4,019 s | 7,800 s | 4,230 s | 4,835 s |

Seeds 2, 3, 4 and 5 met every clock. Seed 2 is now the committed seed (Makefile, `SEED`). No hold or
minimum-delay violation was reported on any seed, the crossing check passed all 23 pairs on every seed (the
'<async>' to mac_tx_clk maximum at 3.92 to 6.70 ns against 8), and the bitstreams of seeds 2 and 4 packed with
`ecppack --compress` (1.7 MB each). The packed logic is 64,680 TRELLIS_COMB (77.3 %), 47,219 TRELLIS_FF and 166
DP16KD. doc/clocks.rst takes its crossing figures from seed 2. The placement of seed 2 is in
`placement-9106114-seed2.png`.

mac_tx_clk gained 12 to 33 MHz on every seed; the transmit FIFO's parity no longer appears among the worst paths.
The narrowest margin is rgmii0_rxc, whose worst path on seed 2 runs from the IDDRX1F output through the CRC to
crc_good (7.81 ns):

    clk-to-q  0.50  0.50 Source rgmii0_rxd[1]$tr_io$IOL.RXDATA0
    routing   1.01  1.51 Net core.eth_g[0].rx.line_byte[1] (56,0) -> (56,6)
    ... six LUT levels of the CRC between (54,12), (67,6), (61,3) and (62,2) ...
    routing   1.45  7.51 Net core.eth_g[0].rx.crc_next_LUT4_Z_2_D_LUT4_B_Z[3] (62,2) -> (51,6)
    setup     0.00  7.81 Source core.eth_g[0].rx.crc_good_TRELLIS_FF_Q.DI

On seed 5 the same clock ends at the LSR of a bit of the receiver's staged push entry (7.94 ns), a flip-flop whose
LSR no other shares. Seed 1 missed rgmii0_rxc (121.04 MHz) on the byte register of the receiver's write path,
whose enable comes from the SFD flag and which was placed at (92,56), 50 rows from its logic (8.26 ns):

    clk-to-q  0.50  0.50 Source rgmii0_rxd[3]$tr_io$IOL.RXDATA0
    ... the SFD compare through three LUT levels at (58,2) to (57,6) ...
    routing   4.07  8.26 Net core.eth_g[0].rx.low_byte_TRELLIS_FF_Q_CE (57,6) -> (92,56)
    setup     0.00  8.26 Source core.eth_g[0].rx.low_byte_TRELLIS_FF_Q_3.CE

The same register was placed at (86,51) on a27b7fa seed 4. Registers of the receive clock need logic tiles of their
own, and those near the port are shared with the counter block and the link receivers (section 2).

## 4 Against r11

| Figure | r11, a27b7fa (seeds 1, 3, 4, 5) | r12, 9106114 (seeds 1 to 5) |
|---|--:|--:|
| TRELLIS_COMB | 64,729 (77.4 %) | 64,680 (77.3 %) |
| TRELLIS_FF | 47,194 | 47,219 |
| DP16KD | 166 | 166 |
| core_clk | 70.15 to 77.90 MHz | 73.38 to 78.38 MHz |
| sclk_left | 159.24 to 169.55 MHz | 148.90 to 159.18 MHz |
| sclk_right | 143.25 to 171.26 MHz | 154.20 to 168.04 MHz |
| mac_tx_clk | 115.31 to 127.18 MHz | 139.49 to 155.16 MHz |
| rgmii0_rxc | 110.36 to 131.77 MHz | 121.04 to 159.03 MHz |
| rgmii1_rxc | 107.39 to 149.30 MHz | 155.13 to 166.75 MHz |
| reg_clk | 117.33 to 163.32 MHz | 122.52 to 161.84 MHz |
| seeds meeting every clock | none of four | four of five |
| crossing check | 23 of 23 pairs on every routed seed | 23 of 23 pairs on every seed |
| router1 time | 4,124 to 7,159 s | 4,019 to 7,800 s |

r07 routed the IQ path alone (runs/r10-release, section 6, which has the full table). Against it:

| Figure | r07 (8e804e1, seeds 2 to 4) | r12, 9106114 (seeds 1 to 5) |
|---|--:|--:|
| TRELLIS_COMB | 66,452 (79 %) | 64,680 (77.3 %) |
| TRELLIS_FF | 36,618 | 47,219 |
| DP16KD | 110 | 166 |
| core_clk | 75.68 to 81.10 MHz | 73.38 to 78.38 MHz |
| sclk_left | 152.00 to 166.72 MHz | 148.90 to 159.18 MHz |
| sclk_right | 152.79 to 158.78 MHz | 154.20 to 168.04 MHz |
| mac_tx_clk | 277.32 to 387.90 MHz, time base only | 139.49 to 155.16 MHz |
| rgmii0_rxc, rgmii1_rxc | not built | 121.04 to 166.75 MHz |
| reg_clk | 183.08 to 194.51 MHz | 122.52 to 161.84 MHz |
| router1 time | 907 to 1,336 s | 4,019 to 7,800 s |

## 5 Not run or not read

The bitstreams of seeds 1, 3 and 5 were not packed. The other flip-flops with an LSR of their own that the scan
found (a bit of the receivers' staged push entry, a bit of mac_time, the output ports' injection flags and the
transmit arbiters' parity flags) were left as they are, as were the receive-clock registers with an enable of their
own. The stats box of section 2 was tried on three seeds only and was not routed.
