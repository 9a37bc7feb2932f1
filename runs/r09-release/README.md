# r09 Whole slice placed on four seeds, routing not finished

The whole slice, Ethernet side included, now places on every seed. Two netlists ran with the release flow
(`--placer static`, `flow/floorplan.py`, router1, every clock constrained from the 25 MHz reference, no allow-fail or
allow-unconstrained option), four seeds side by side on one core each. No seed of either routed to the end, so
there is still no routed timing, hold report, crossing check or bitstream with the Ethernet side.

## What made the slice place

r08 found that the strict legaliser stalled once the flip-flops needed 82 % of the logic tiles next to 85 % logic
cells. Flip-flops were cut from 62,916 to 51,233 and carry padding was removed. The steps below were packed one after
the other with `nextpnr-ecp5 --pack-only`.

| Step | Commit | TRELLIS_COMB | TRELLIS_FF |
|---|---|--:|--:|
| Start, SECDED parity folds shared | 1a48ac3 | 70,904 (84.8 %) | 62,916 |
| Dead last carry outputs unhooked (`scripts/trim_carry.py`) | 39eabbe | 69,118 | 62,916 |
| Crossbar lane copies and per-word register reads undone | 222e8f3 | 70,671 | 58,433 |
| Router beat delay in a 16-word RAM, constant-carry map and CIN trim | 222e8f3 | 70,376 | 56,729 |
| Counter pending sums in a 16-word RAM per group | 222e8f3 | 71,036 (84.9 %) | 51,233 (61 %) |
| Timing changes of round 2, reverted in d7067a3 | 2001e70 | 71,238 (85.2 %) | 52,890 (63 %) |

nextpnr had packed a feed-out CCU2C behind each of 893 chains whose last carry output drives nothing, and a feed-in in
front of each of 972 chains with a constant carry-in. `flow/carry_map.v` moves odd-width adders with a constant
carry-in up one half so that the bottom half makes the carry, and `scripts/trim_carry.py` disconnects both kinds of
pin. The map is proven equivalent to the RTL on `tests/cases/carry_adders.v`.

The strict legaliser against these netlists, seed 1 unless stated:

| Netlist | TRELLIS_COMB | TRELLIS_FF | Counter rows | Result |
|---|--:|--:|---|---|
| 222e8f3 without the counter RAM and router RAM | 70,671 | 58,433 | no | stalled over 13 minutes, stopped |
| the same | 70,671 | 58,433 | yes | stalled over 8 minutes, stopped |
| 222e8f3, counter block replaced by a stub | 65,109 | 50,899 | no | legalised within 4 minutes |
| 222e8f3 | 71,036 | 51,233 | no | legalised, wirelength +219,205 |
| 222e8f3, seeds 1 to 4 | 71,036 | 51,233 | yes | legalised, wirelength +120,899 to +127,091 |

The flip-flop count decided it. The counter rows of `flow/floorplan.py` (the 24 position control sets of the pending
LFSRs in rows of one set each) roughly halve the wirelength that legalisation adds, so they stay.

Yosys 0.69 crashed (segmentation fault in `opt_clean`, at two different points in two runs) on the router RAM while
its write sat in the same always block as the reset logic. The write has its own always block now.

## Round 1: netlist of 222e8f3, floorplan of 3809e53

Placement took about 17 minutes per seed. The placer's estimates were these, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 47.65 | 52.47 | 53.14 | 51.12 |
| sclk_left | 125 | 119.73 | 116.05 | 134.95 | 120.80 |
| sclk_right | 125 | 99.80 | 120.12 | 126.39 | 127.58 |
| mac_tx_clk | 125 | 80.03 | 66.78 | 69.96 | 68.48 |
| rgmii0_rxc | 125 | 114.40 | 106.58 | 96.81 | 113.82 |
| rgmii1_rxc | 125 | 126.31 | 134.43 | 156.76 | 117.12 |
| reg_clk | 50 | 128.40 | 143.35 | 142.76 | 132.63 |

nextpnr prints no path after placement, so seed 2 was placed once more with `--no-route --timing-allow-fail` to write
its placed netlist (the same placement, and no figure of this record comes from that run's timing), which a throwaway
static estimate then read
(LUT 0.40 ns, carry 0.06 ns per half, 0.30 ns plus 0.07 ns per tile of Manhattan distance per net). It agreed with
nextpnr's figures within 2 ns (core_clk 21.0 against 19.1 ns, mac_tx_clk 14.7 against 14.3 ns) and named three
broadcasts:

    core_clk   20.99 ns  core.bridge.bus_addr (96,27) -> eth_g[0].rx status (10,16) -> ... -> core.regs.bus_rdata (82,32)
    core_clk   16.20 ns  core.local_count[4] (7,88) -> out_g[6].grid adder (116,15) -> out_g[6].grid.time_ns
    mac_tx_clk 14.69 ns  core.mac_reset_sync (73,36) -> both ports' reset logic, 11 LUTs -> eth_g[1].tx.fifo.fetch_ptr CE
    rgmii0_rxc  9.86 ns  eth_g[0].rx.line_dv (62,8) -> frame logic (92,7) -> eth_g[0].rx.queue_count

The local count left one register in a corner for all 24 receivers and slot grids, the register read mux ran from
the bus address out to the far status and back, and port 0's receive logic sat beside port 1's pins.

router1 had 309,153 to 309,266 arcs to route. After about 3,000 s, 231,259 to 289,314 were still unrouted on the four
seeds, with batches of 1,000 iterations taking up to 350 s. A second router1 run on the placed netlist of seed 2, read back
without the derived clock constraints, got to 126,432 after 1,600 s and stalled there, so the timing-driven rip-up
is part of the slowness but not all of it. The four runs went on and were stopped after about 9,000 s of routing,
with 71,411 (seed 4), 115,571 (seed 2), 133,951 (seed 3) and 258,970 (seed 1) arcs left and each batch of 1,000
iterations taking 180 to 490 s (`estimates.txt`).

The placement picture of seed 2 (`placement-round1-seed2.png`) shows the counter rows in the middle, the receivers
along both edges and the delay lines filling the lower half.

## Round 2: commit 2001e70, reverted

Receivers and slot grids loaded their own copy of the local count from the time base's next value, register reads
answered one cycle later from status sampled in the request cycle, and each Ethernet port had its own synchronizer of
the MAC reset request. The netlist packed to 71,238 TRELLIS_COMB (85.2 %) and 52,890 TRELLIS_FF, and every CI case,
full-length case and unit testbench passed on it (runs/s03-placement-simulation).

The floorplan first also kept each port's receiver and transmitter in a strip beside its pins (X12 to X67 and X68 to
X104, rows 1 to 24). With the strips the strict legaliser stayed on 75,637 cells for over 16 minutes on all four
seeds, and without them seed 1 legalised in about four minutes, so the strips came out again (315a446).

Without the strips all four seeds placed. The estimates were no better than in round 1, and the legaliser added more
wirelength (+134,496 to +149,757):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 52.59 | 52.28 | 51.43 | 49.86 |
| sclk_left | 125 | 137.02 | 145.16 | 130.68 | 132.10 |
| sclk_right | 125 | 100.42 | 93.39 | 107.02 | 95.66 |
| mac_tx_clk | 125 | 67.61 | 73.80 | 56.68 | 56.68 |
| rgmii0_rxc | 125 | 76.91 | 84.50 | 97.82 | 78.03 |
| rgmii1_rxc | 125 | 97.87 | 146.91 | 97.33 | 117.61 |
| reg_clk | 50 | 115.45 | 140.73 | 104.93 | 87.80 |

The same static estimate on seed 1 showed why. The sampled status registers were placed beside their sources, so the
read mux still spans the die, and elsewhere a register often ended far from its own logic:

    core_clk   19.45 ns  core.bridge.bus_addr (84,42) -> read mux (22,18) -> (70,13) -> (70,35) -> core.regs.bus_rdata (79,30)
    mac_tx_clk 14.20 ns  eth_g[0].tx.fifo.rd_rst (117,53) -> eth_g[1].tx reset logic (96,6) -> stage_word CE (83,55)
    rgmii0_rxc 14.06 ns  eth_g[0].rx.fifo.inj_pending (57,64) -> its own logic (93,21) -> back to its LSR (57,64)
    sclk_right 11.19 ns  link_rx_g[6] gearbox register (120,53) -> comma logic (118,6) -> comma_first LSR (117,63)

At 85 % logic the legaliser has to move cells tens of tiles from where the global placer put them, and these moves set
the long paths, more than any single broadcast does. Since round 2 cost 202 logic cells and 1,657 flip-flops, put the
logic over the 85 % working figure and gained nothing in the estimates, its RTL was reverted (d7067a3). main carries
the RTL of 222e8f3 with the floorplan of 315a446.

router2 on seed 5 of round 2 diverged as in r05: overused wires rose from 15,883 at iteration 10 to 20,231 at
iteration 15, and the run was stopped. The four router1 runs of round 2 were stopped
when its RTL was reverted, with 256,905 to 299,591 of about 310,900 arcs still unrouted after 699 to 1,089 s.

## What it needs

Logic nearer r07's 79 % of TRELLIS_COMB, about 5,000 cells fewer, so that legalisation leaves cells near their
global positions and router1 can converge. The output ports hold 32,468 of the logic cells (runs/a01-area). The
device's 156 MULT18X18D and 78 ALU54B are unused and 66 of its 208 DP16KD are free, so adders, comparators and
counters of the time-stamp arithmetic could move there. The register read mux then needs a registered stage near the
register file in front of a narrow select, not samples that the placer puts beside their sources.

## Not checked

Routed timing, hold, the crossing check with its RGMII rows, the bitstream and the RGMII receive delay, because no
seed finished routing. The static estimate above is a throwaway reading of one placement, not a check of the project.
