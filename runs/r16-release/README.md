# r16 Release 1.0 place and route (7bd806a)

`make release` ran in a clean clone of 7bd806a with an empty build folder and an empty HOME, starting at 17:40 UTC,
with the settings of r15: synthesis, then five seeds side by side (`--placer static`, `flow/floorplan.py`, router1,
every clock constrained, both RGMII receive clocks included, no allow-fail or allow-unconstrained option), while
the simulation runs of runs/s12-release-simulation went on beside them. The netlist differs from r15 (4d8d379) in
the phase detector: each run on its mean position over 64 edges with the decision pipelined (d996d14), the 400-cycle
measurement limit and the status toggle field (13da047). flow/release.sh waits for every seed, so the timing,
crossing and bitstream stages of each finished seed were run by hand in the same clone with the same make targets.

## 1 Results

| Clock | Target | r15, five seeds | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 71.74 to 79.10 | | 72.71 | 75.16 | | 75.41 |
| sclk_left | 125 | 149.19 to 173.67 | | 151.24 | 127.02 | | 152.72 |
| sclk_right | 125 | 132.86 to 163.08 | | 146.91 | 148.79 | | 141.84 |
| mac_tx_clk | 125 | 135.48 to 150.24 | | 138.73 | 146.80 | | 151.17 |
| rgmii0_rxc | 125 | 160.88 to 175.32 | | 164.99 | 164.10 | | 147.75 |
| rgmii1_rxc | 125 | 150.22 to 177.46 | | 162.07 | 167.50 | | 163.72 |
| reg_clk | 50 | 154.13 to 181.26 | | 165.65 | 154.39 | | 157.78 |
| pnr stage | | 3,196 to 5,699 s | not finished | 8,841 s | 7,059 s | not finished | 8,408 s |

Seeds 2, 3 and 5 meet every clock, and none reports a hold or minimum-delay violation. Seeds 1 and 4 had 22,140 and
59,531 overused arcs left after about 8,700 s of routing, when this record was taken, and the run was stopped at
20:37 UTC, so they have no figures. Seed 4, the
committed seed until then, stalled near 84,000 overused arcs from 3,300 s to 6,200 s. The committed seed is now 5
(Makefile), which has the most sclk margin of the finished seeds. Its packed logic is 65,517 TRELLIS_COMB (78 %),
47,534 TRELLIS_FF and 166 DP16KD, and its bitstream packs with the user code 0x7bd806a0: 1,775,196 bytes, sha256
83602cc443493e9f4184d5233c7d5cf8b375b07bb9bf4b8580b716f2fc924d82.

Every finished seed's worst sclk path is now the detector's run update, from the registered edge position through
the near test and the run's take into the enable of late, ten LUT levels in the synthesized slice where the detector
alone maps it in five (runs/ooc, section 18). On seed 3 it takes 7.87 ns (2.19 ns logic, 5.68 ns routing):

    clk-to-q  0.40  0.40 Source clocks.bringup_left.word_position_TRELLIS_FF_Q.Q
    routing   1.76  2.16 Net clocks.bringup_left.frame_bit[1] (23,75) -> (5,87)
    routing   0.49  7.87 Net clocks.bringup_left.late_TRELLIS_FF_Q_CE (5,89) -> (5,89)
    setup     0.00  7.87 Source clocks.bringup_left.late_TRELLIS_FF_Q.CE

It meets 125 MHz with 0.13 ns to spare (known issue W-58). The lock into sclk_mid, the worst path of r15, is two
LUT levels (tb_lock_depth on the netlist of this synthesis).

## 2 Crossings

The crossing check passes seeds 2, 3 and 5, 25,068 items on 24,956 endpoint inputs and 38 rows
(`7bd806a-crossings-seed*.txt`). On seed 5 the SDF agrees with nextpnr's report at 111,001 of 111,086 timed
endpoints and lies up to 18 ps above it at the other 85. The least margin behind a synchronizer stage is 4.46 ns on
seed 2, 4.25 ns on seed 3 and 4.65 ns on seed 5. Section 4 of doc/clocks.rst takes its figures from seed 5.

## 3 Record

`7bd806a-release-record.txt` is the record of flow/release.sh as it stood with seeds 1 and 4 still routing, with the
hand-run stages and checksums added below it. The placement picture is `placement-7bd806a-seed5.png`. Not run: the
routed checks of seeds 1 and 4, and any seed on a later commit.
