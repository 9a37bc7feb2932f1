# r17 Routing of the Whole Slice (4d8d379, 77cb63e, 81c379c)

The release run of 7bd806a (runs/r16-release) routed every seed more slowly than that of 4d8d379 (runs/r15-release),
and seeds 1 and 4 did not finish. The RTL of 77cb63e is that of 7bd806a. This record measures the placed slice of
both commits, names the floorplan change that caused the slowdown, and routes the fixed commit 81c379c. Every run
used nextpnr 0.11.1 and Yosys 0.69 with the options of `make pnr` (`--placer static`, `--pre-place
flow/floorplan.py`, router1) on a host shared with other jobs, so the times are wall-clock figures under load.

## 1 Cause

Both netlists were synthesized with `make synth` and placed with seeds 1 to 5 without routing (`--no-route --write
placed.json`, the other options as `make pnr`). `scripts/congestion.py` reads a placed netlist, spreads every
non-global net's half-perimeter evenly over its pin bounding box (RUDY) and prints the logic fill and wire demand,
in tile lengths per tile, of every floorplan region (`congestion-*.txt`).

The bring-up strips, the first suspect, did not fill up. Between 4d8d379 and 77cb63e the bring-up cells in each
strip rose from 235 to 242 to 387 to 396, while the strips' logic fill stayed at 75 to 84 % and their mean demand at
50.8 to 59.7, below the mean of the die (68.6 to 71.1). What grew is the wire of the whole slice. The placed
half-perimeter of every seed of 77cb63e is longer than that of every seed of 4d8d379, by 3.2 % on average. The
output ports (`core.out_g`) account for 15,000 of the 19,000 added tile lengths, and their delay line RAMs
spread further: the summed column and row span of each output's eight RAMs was 929 to 1,015 on 4d8d379
and 1,036 to 1,081 on 77cb63e (all twelve outputs, five seeds each).

The floorplan was then changed and the netlist of 77cb63e placed again. With only the detector's pad stage in the
strips (about 20 cells a side), seeds 1 and 4 placed at 576,157 and 590,145, shorter than any seed of 4d8d379. With
no bring-up region at all, seed 4 placed at 600,834 and its sclk_left estimate fell to 117.30 MHz. The two pad-stage
placements used a version of the floorplan script that held the same pad stage without the pad mux. Holding about
390 cells a side at the die edge therefore lengthens the wiring of the whole slice. How the static placer passes
that on to the delay line RAMs was not found. On the netlist of 4d8d379, whose bring-up is about 236 cells a side,
the floorplan of 81c379c placed seeds 1 and 4 at 589,622 and 600,750, within the range of its own floorplan, so the
whole bring-up in the strips cost wire only once the detector had doubled.

The placed figures of both commits are given in the following table, with the pnr stage times of runs/r15-release
and runs/r16-release. In r16, seeds 1 and 4 had 22,140 and 59,531 arcs left after about 8,700 s.

| Commit | Seed | Half-perimeter | core.out_g | Demand mean, peak | Tiles over 150, demand above it | Left strip COMB, bring-up, fill | Right strip COMB, bring-up, fill | Routing |
|---|--:|--:|--:|--:|--:|--:|--:|--:|
| 4d8d379 | 1 | 592,302 | 241,813 | 68.64, 187.91 | 86, 820 | 2,487, 236, 76.2 % | 2,601, 237, 79.7 % | 3,868 s stage |
| 4d8d379 | 2 | 603,654 | 245,457 | 69.55, 216.02 | 124, 1,938 | 2,458, 240, 75.3 % | 2,449, 235, 75.0 % | 5,257 s stage |
| 4d8d379 | 3 | 602,588 | 239,073 | 69.47, 194.45 | 110, 1,337 | 2,492, 238, 76.3 % | 2,572, 241, 78.8 % | 5,699 s stage |
| 4d8d379 | 4 | 592,873 | 235,710 | 68.68, 175.53 | 57, 418 | 2,520, 235, 77.2 % | 2,724, 242, 83.5 % | 3,196 s stage |
| 4d8d379 | 5 | 601,992 | 243,049 | 69.42, 205.81 | 119, 1,385 | 2,450, 235, 75.1 % | 2,584, 238, 79.2 % | 4,963 s stage |
| 77cb63e | 1 | 618,799 | 258,985 | 70.83, 232.35 | 156, 2,793 | 2,524, 396, 77.3 % | 2,580, 394, 79.0 % | not finished |
| 77cb63e | 2 | 613,589 | 250,617 | 70.41, 195.11 | 80, 817 | 2,570, 393, 78.7 % | 2,587, 390, 79.3 % | 8,841 s stage |
| 77cb63e | 3 | 618,840 | 251,757 | 70.83, 200.47 | 152, 2,198 | 2,539, 387, 77.8 % | 2,594, 389, 79.5 % | 7,059 s stage |
| 77cb63e | 4 | 616,463 | 261,943 | 70.64, 210.66 | 190, 3,288 | 2,532, 390, 77.6 % | 2,656, 389, 81.4 % | not finished |
| 77cb63e | 5 | 622,258 | 258,283 | 71.10, 194.46 | 168, 2,335 | 2,562, 390, 78.5 % | 2,597, 390, 79.6 % | 8,408 s stage |
| 4d8d379, pad stage only | 1 | 589,622 | 210,907 | 68.42, 223.82 | 182, 3,083 | 2,474, 19, 75.8 % | 2,458, 19, 75.3 % | not routed |
| 4d8d379, pad stage only | 4 | 600,750 | 221,691 | 69.32, 274.75 | 304, 7,742 | 2,490, 20, 76.3 % | 2,580, 20, 79.0 % | not routed |
| 77cb63e, pad stage only | 1 | 576,157 | 208,559 | 67.39, 189.25 | 115, 1,191 | 2,519, 20, 77.2 % | 2,530, 31, 77.5 % | not routed |
| 77cb63e, pad stage only | 4 | 590,145 | 218,327 | 68.52, 200.68 | 123, 1,326 | 2,524, 19, 77.3 % | 2,547, 67, 78.0 % | not routed |
| 77cb63e, no bring-up region | 4 | 600,834 | 226,731 | 69.38, 218.08 | 227, 4,831 | 2,559, 9, 78.4 % | 2,529, 9, 77.5 % | not routed |

The RUDY demand does not predict the routing time across commits. Within each of the two commits, the demand above
150 ranks with the routing time with a rank correlation of 0.7 (seeds 1 and 4 of 77cb63e ranked by the arcs they had
left), and the peak of 77cb63e lies in RAM row 21 or 22 beside the port FIFO RAMs on three of its five seeds. The
placements of 81c379c (section 3) have 186 to 266 tiles over 150 and 2,943 to 5,490 of demand above it, as much as
the worst seeds of 77cb63e, with their peak in that row on four of them, and yet four of the five route within the
range of 4d8d379. The half-perimeter follows the routing time better, though seed 2 of 81c379c routed slowly at an
ordinary 594,937.

## 2 Fix

The strips now hold only the detector's pad stage: the flops that register each IDDRX2F word and the LUTs up to
two levels before them, the frame, reference and toggle flops, and the mux that drives the pad (flow/floorplan.py,
20 or 21 cells a side). The rest of the bring-up is placed freely.

That needs a run update that no longer depends on being beside the pad. In 77cb63e it ran from the registered word
through the drift subtraction, the near test and the take into the enable of late, ten LUT levels in the whole
slice (known issue W-58). In 81c379c the run takes each word one sclk cycle later, with the word's drift already
classed against both bits the run can hold by then, and with the run's length and the settle count decoded in
flops. The switch to the toggle then reaches the pad one cycle after the deciding word, so the settle count starts
at 16 and the pad is still ignored for 15 cycles after the switch. The decision rule is unchanged. The LUT levels
into the run update flops (`make depth`, carry chains counted once) are given in the following table.

| Netlist | sclk_mid | Run update, left | Run update, right |
|---|--:|--:|--:|
| 77cb63e | 2 | 10, late.CE | 10, late.CE |
| 81c379c | 2 | 6, run.CE | 6, run.CE |

`tb_lock_depth.py` now fails above 6 levels, and fails on the netlist of 77cb63e:

    run update left  10 LUT levels, limit 6, FAIL: late.CE <- clocks.bringup_left.late_TRELLIS_FF_Q_CE <- ...

Two intermediate versions kept the decodes in LUTs and reached 9 and 7 levels, because synthesis of the whole slice
folded them back into one chain. Flops for the run flags and nets marked keep for the update decisions hold it at 6.

The detector of 77cb63e and that of 81c379c, with its settle count set back to 15, were run side by side in Icarus on
6,000 random word streams (six seeds of 1,000 measurements: edges every 8 bits with up to 2 bits of jitter, glitches,
lost edges and 2-bit moves), and every run, flag, answer, status bit and sclk_mid agreed one sclk cycle apart,
through 3,095 switches to the toggle, 3,018 answers and 372 phase errors. A planted copy that always took the drift against the
held bit differed in 106,724 cycles. That bench needs the old detector as its reference and is not committed.

## 3 Routed Results of 81c379c

`make pnr` ran seeds 1 to 5 side by side from 03:38 UTC. The results are given in the following table, with r15 and
r16 for comparison (MHz, and the lowest and highest seed of r15).

| Clock | Target | r15, five seeds | r16 seeds 2, 3, 5 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 71.74 to 79.10 | 72.71 to 75.41 | 68.60 | 77.51 | 70.16 | 78.34 | 71.41 |
| sclk_left | 125 | 149.19 to 173.67 | 127.02 to 152.72 | 168.01 | 164.61 | 161.08 | 163.61 | 167.11 |
| sclk_right | 125 | 132.86 to 163.08 | 141.84 to 148.79 | 157.04 | 165.40 | 155.16 | 156.49 | 143.29 |
| mac_tx_clk | 125 | 135.48 to 150.24 | 138.73 to 151.17 | 148.77 | 153.66 | 149.25 | 153.66 | 144.09 |
| rgmii0_rxc | 125 | 160.88 to 175.32 | 147.75 to 164.99 | 169.09 | 169.92 | 156.99 | 152.77 | 166.81 |
| rgmii1_rxc | 125 | 150.22 to 177.46 | 162.07 to 167.50 | 163.64 | 169.58 | 174.98 | 160.13 | 160.62 |
| reg_clk | 50 | 154.13 to 181.26 | 154.39 to 165.65 | 165.56 | 166.50 | 170.68 | 180.21 | 180.15 |
| Placed half-perimeter | | 592,302 to 603,654 | 613,589 to 622,258 | 594,160 | 594,937 | 593,437 | 580,946 | 593,668 |
| Router time | | | | 4,494 s | 6,873 s | 3,901 s | 4,021 s | 3,315 s |
| pnr stage | | 3,196 to 5,699 s | 7,059 to 8,841 s | 5,130 s | 7,482 s | 4,520 s | 4,753 s | 4,055 s |
| Crossing check | | pass | pass | pass | pass | pass | 1 failed | pass |

Every seed meets every clock with no hold or minimum-delay violation (`make timing`, `81c379c-timing-*.txt`).
Seed 4, which stalled near 84,000 arcs from 3,300 s to 6,200 s in r16, had 15,250 arcs left at 3,300 s and finished
at 4,021 s. Its batches of 1,000 router iterations took at most 103 s, and two took over 50 s. The arcs still to
route (the router log's remaining arcs column) are given in the following table.

| Router time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|
| 1,000 s | 86,996 | 96,099 | 74,570 | 83,990 | 67,347 |
| 2,000 s | 53,688 | 60,931 | 45,861 | 45,788 | 36,794 |
| 3,300 s | 30,393 | 35,967 | 17,796 | 15,250 | 1,640 |
| 4,000 s | 16,140 | 35,591 | done | 614 | done |
| 5,000 s | done | 28,284 | | done | |
| 6,000 s | | 22,963 | | | |

Seed 2 stalled instead near 36,000 arcs from 3,300 s to 4,000 s, with ten batches over 50 s (up to 306 s), and
finished at 6,873 s. Its pnr stage of 7,482 s lies above the range of r15 and below its own 8,841 s in r16, so one
seed in five still routes slowly, and nothing in its placed figures (`congestion-81c379c.txt`) sets it apart from the others.

The worst sclk path of every seed is now in the link receivers' gearing. The latest arrival at any detector
flop and at any sclk flop, from nextpnr's report, is given in the following table (ns, period 8 ns).

| Seed | sclk_left, any flop | sclk_left, detector | sclk_right, any flop | sclk_right, detector |
|---|--:|--:|--:|--:|
| 1 | 5.87 | 5.23 | 6.37 | 5.96 |
| 2 | 6.07 | 4.90 | 6.05 | 5.17 |
| 3 | 5.92 | 4.91 | 6.45 | 5.04 |
| 4 | 6.11 | 4.68 | 6.39 | 4.93 |
| 5 | 5.98 | 4.97 | 6.98 | 5.73 |

On seed 3 of r16 the detector's run update arrived at 7.87 ns. The detector alone (`flow/ooc/run.sh bringup`) now
reaches 226.24 and 236.24 MHz on sclk on seeds 1 and 2 (runs/ooc, section 20).

The crossing check passes seeds 1, 2, 3 and 5, 25,084 items on 24,972 endpoint inputs and 38 rows. On seed 4 it
fails row 6, the time-base toggle captured on the falling mac_tx_clk edge:

      6      1     3.03     3.00        -        -  FAIL    core.timebase.toggle_fall_TRELLIS_FF_Q.M from core.timebase.core_toggle_TRELLIS_FF_Q

No floorplan region holds those two flops, and the placer put them 25 columns and 23 rows apart on seed 4 and 49
columns apart on seed 5, where the same row takes 2.94 ns. The row took 0.92 to 1.84 ns on every earlier seed of r15
and r16, and 2.07 ns on seed 2. It is a placement weakness of the time base that
this change exposed, and it is not fixed here.

## 4 Simulation

The clock unit tests pass on the RTL of 81c379c: `tb/unit/clocks/run.sh` (five benches in Icarus and Verilator),
`detector.sh` with its eight cases (longest measurement 268 core_clk cycles, against 400) and `sweeps.sh
tb_insertion_sweep tb_insertion_jitter` (3,584 and 512 bring-ups, none wrong or retried). `make lint`, `make depth`,
`make pack` and the flow tests pass. The 22 cases of `make sim` pass, run with two jobs instead of eight. The
phases case brings a side up in 3,184 to 3,200 ns from a wanted start and 6,624 to 6,656 ns after one slip, 16 to
32 ns later than on 77cb63e. The same case run on 77cb63e's detector gives that commit's 3,168 to 3,184 ns and 6,592
to 6,624 ns, which checks the reading of the log. The fail report stays within 3,656 core_clk cycles, because the
sequencer's waits did not change.

## 5 Not Checked

The bitstream was not packed, and
`make release`, `make sim-full`, `make cov`, `make xcheck`, `make netlist` and `make mutants` were not run. The five seeds were routed with 81c379c, whose floorplan script differs from the later one only in a comment. The
route difference of the reference and toggle launch paths into the pad mux was not read from the routed seeds
(known issue W-50). The RUDY figures are an estimate, and the router's own congestion by location was not read.
