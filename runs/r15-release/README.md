# r15 Release 1.0 place and route (4d8d379)

`make release` ran in a clean clone of 4d8d379 with an empty build folder and an empty HOME, starting at 12:58 UTC,
with the settings of r13 and r14: synthesis, then five seeds side by side (`--placer static`, `flow/floorplan.py`
with the link boxes, the bring-up boxes beside the phase pads and the port RAM stretches, router1, every clock
constrained, both RGMII receive clocks included, no allow-fail or allow-unconstrained option), while the simulation
runs of runs/s10-release-simulation went on beside them. The netlist differs from r14 (47973a6) only in the receive
reset synchronizers of bd6c54a. The timing and crossing stages of each seed were also run by hand in the same clone with the same make targets as
soon as it had routed, because flow/release.sh waits for every seed; the record shows its own runs of them.

## 1 Results

| Clock | Target | r12, five seeds | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 73.38 to 78.38 | 75.10 | 71.74 | 74.62 | 79.10 | 72.08 |
| sclk_left | 125 | 148.90 to 159.18 | 159.34 | 151.35 | 173.67 | 164.15 | 149.19 |
| sclk_right | 125 | 154.20 to 168.04 | 163.08 | 148.50 | 151.08 | 132.86 | 151.56 |
| mac_tx_clk | 125 | 139.49 to 155.16 | 145.62 | 150.24 | 137.80 | 135.48 | 146.97 |
| rgmii0_rxc | 125 | **121.04** to 159.03 | 167.62 | 175.32 | 160.88 | 171.53 | 166.64 |
| rgmii1_rxc | 125 | 155.13 to 166.75 | 162.21 | 177.46 | 150.22 | 153.56 | 171.09 |
| reg_clk | 50 | 122.52 to 161.84 | 160.28 | 173.94 | 181.26 | 154.13 | 156.91 |
| pnr stage | | | 3,868 s | 5,257 s | 5,699 s | 3,196 s | 4,963 s |

All five seeds meet every clock, seed 4 (the committed seed) included, against four of five on 9106114 (r12), one of
five on 15d1adf (r13, where four seeds missed sclk on the detector path at 119.33 to 123.33 MHz) and four of four
finished on 47973a6 (r14). No seed reported a hold or minimum-delay violation. The packed logic of seed 4 is 65,343
TRELLIS_COMB (78 %), 47,396 TRELLIS_FF and 166 DP16KD.

The bitstream of seed 4 packs with the user code 0x4d8d3790: 1,762,813 bytes, sha256
a88edc23be53c993ff4ea531053b672f3ba94b1bfc7b0cee0d1de87ff09b8eca.

The least sclk margin is seed 4's sclk_right, whose worst path is still the detector's lock into sclk_mid, now
inside the bring-up box and starting at the registered edge position (7.53 ns, 1.65 ns logic and 5.87 ns routing):

    routing   0.56  7.23 Net clocks.bringup_right.frame_LUT4_C_Z[2] (122,90) -> (119,90)
    logic     0.18  7.41 Source clocks.bringup_right.sclk_mid_TRELLIS_FF_Q_DI_LUT4_Z.F
    setup     0.00  7.53 Source clocks.bringup_right.sclk_mid_TRELLIS_FF_Q.DI

It meets 125 MHz with 0.47 ns to spare. The path stays 7 and 8 LUT levels deep (known issue W-53), so a later
netlist change can bring it back to the limit.

## 2 Crossings

The crossing check passes all five seeds, 25,026 items on 24,914 endpoint inputs and 38 rows, with the rows of
bd6c54a (`4d8d379-crossings-seed*.txt`). The SDF agrees with nextpnr's report at 110,797 of 110,854 timed endpoints
and lies up to 18 ps above it at the other 57. The least margin behind a synchronizer stage is 4.87 ns (row 15,
reset_n and pll_lock into the asynchronous reset flops). Section 4 of doc/clocks.rst takes its figures from seed 4.

## 3 Record

`4d8d379-release-record.txt` is the record of flow/release.sh, with tool versions, stage times and the bitstream
checksum. The units stage failed on tb_bringup_review (runs/s10-release-simulation). The placement picture is
`placement-4d8d379-seed4.png`.
