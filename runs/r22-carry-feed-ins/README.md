# r22 Carry Feed-In Cells and the Committed Seed of 0b2659c

No seed of 2887418 finished routing within 10,800 s (runs/r21-release), and that record takes the logic fill as
the limit. This record finds 1,304 TRELLIS_COMB that nextpnr adds to the netlist at packing, removes most of them in
synthesis without touching the RTL, and names the committed seed of the next release run from eight placements.
Every run used nextpnr 0.11.1 and Yosys 0.69 with the options of `make synth` and `make pnr`. The placements were made
without routing (`--no-route --write`) on a host shared with other jobs, and `scripts/congestion.py` gives the wire
demand per tile.

## 1 Cause

nextpnr's pack of the 2887418 netlist (`--pack-only`) holds 67,854 TRELLIS_COMB, of which 1,304 belong to 652
CCU2C cells that the packer created. 577 are feed-ins in front of a chain whose carry-in is a constant, and 75 are
feed-outs behind a chain whose last carry is read by logic. flow/carry_map.v already started odd-width chains with a
constant carry-in on a half that generates the carry itself, so the feed-ins left were those of even-width adders and
compares, mostly subtractions with CI and BI both 1.

## 2 Change

The carry map now also takes an even-width adder whose CI and BI are both constant. Its bottom half holds bit 0, with
the LUT4 output held at 0, so its LUT2 gives bit 0's carry out from A0 and B0 with CI and BI folded in and CIN is
ignored. Bit 0 of the sum is formed in logic where it is read. scripts/trim_carry.py unhooks the carry input of any
bottom half whose LUT4 output is 0 whatever its inputs. The proof of tests/flow/test_carry_map.py covers five new
even-width adders and compares, and fails on each of two planted faults in the new layout.

The packed counts of the two netlists are given in the following table.

| Netlist | LUT4 | CCU2C | Carry pins unhooked | Feed-ins | Feed-outs | TRELLIS_COMB |
|---|--:|--:|--:|--:|--:|--:|
| 2887418 | 49,153 | 7,529 | 1,220 | 577 | 75 | 67,854 (81.1 %) |
| 0b2659c | 49,251 | 7,529 | 1,695 | 102 | 75 | 67,002 (80.1 %) |

The 102 feed-ins left were not traced one by one. They sit in the counter block's sums, the receivers' mod-20 and
age arithmetic and FIFO pointer arithmetic. Among their sources are the 59 three-operand sums of the slice, which
synthesis turns into adders only after this map has run.

## 3 Other settings measured on 2887418

Four other synthesis settings were tried once each and dropped.

| Setting | Result |
|---|---|
| `synth_ecp5 -dff` | Yosys stops in abc9 on an assertion (`num_outputs == 1`, abc9_ops.cc line 1039) |
| `abc9 -D 20000` in place of the default mapping | 48,729 LUT4, 424 fewer, with the delay target relaxed on every path; not taken, because no routed clock figure exists to show that core_clk and mac_tx_clk still close |
| `opt_lut` after the LUT mapping | one LUT4 fewer |
| each delay reader's two-word FIFO in flip-flops (`ram_style = "logic"`), out_port alone | 86 more LUT4 and 16 fewer TRELLIS_DPR16X4, 10 TRELLIS_COMB fewer per output |

## 4 Placements and committed seed

Seeds 1 to 8 of 0b2659c placed as in the following table, the placer's last iteration. The figures of 2887418 are
those of runs/r20-routing-load.

| Seed | 0b2659c | 2887418 |
|--:|--:|--:|
| 1 | 633,298 | 637,560 |
| 2 | 640,260 | 639,223 |
| 3 | 650,666 | 636,548 |
| 4 | 634,249 | 615,055 |
| 5 | 661,451 | 630,882 |
| 6 | 655,276 | 624,160 |
| 7 | 643,136 | 634,821 |
| 8 | 634,628 | 656,779 |
| Mean of 1 to 8 | 644,121 | 634,379 |

With 852 fewer TRELLIS_COMB the mean placed wire grew by 1.5 %, within the placer's scatter of about 40k across the
seeds of one netlist. The demand of the three shortest placements is given in the following table against seed 4 of
2887418 (`congestion-0b2659c-seed1.txt` for seed 1).

| Placement | Half-perimeter | Demand mean, peak | Tiles over 150, demand above it | Tiles over 175 |
|---|--:|--:|--:|--:|
| 2887418, seed 4 | 614,981 | 71.09, 196.08 | 125, 1,716 | 25 |
| 0b2659c, seed 1 | 633,224 | 72.39, 185.55 | 93, 748 | 3 |
| 0b2659c, seed 4 | 634,175 | 72.47, 229.08 | 176, 2,781 | 36 |
| 0b2659c, seed 8 | 634,554 | 72.50, 240.60 | 191, 2,538 | 31 |

Seed 1 placed shortest with the lowest mean and peak demand and the fewest hot tiles, so it is the committed seed of
the next release run, named before that run. The hot tiles are still in block RAM rows 21 and 22 around the RGMII
FIFO RAMs. The release seeds are the five shortest placements, 1, 2, 4, 7 and 8. The placer's estimate for seed 1 is
58.08 MHz for core_clk and 125.11 MHz for mac_tx_clk, against 59.61 and 114.46 MHz on seed 4 of 2887418.
`placement-0b2659c-seed1.png` is seed 1's placement (`scripts/placement_png.py`).

## 5 Not done

The 75 feed-outs were not removed. An odd-width chain with a constant BI could give its last carry on its spare top
half instead, which would save at most 150 TRELLIS_COMB. No placement was routed in this record.
