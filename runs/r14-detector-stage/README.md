# r14 Place and route with the detector stage (47973a6)

`make release` ran in a clean clone of 47973a6 with an empty build folder and an empty HOME, starting at 09:55 UTC,
with the settings of r13 (five seeds side by side, `--placer static`, the floorplan with the bring-up boxes of
de8b5e7, router1, every clock constrained, no allow-fail or allow-unconstrained option). The netlist differs from
r13 in the phase detector's register stage and switch hold-off (b0810ea) and the receive reset request of 47973a6.
The run was stopped at 12:58 UTC, when seed 1 had routed for 10,526 s without finishing, because a reading of
47973a6 had found a receive reset fault (design review R-11) and the release run had to start again on its fix.
The record written by flow/release.sh is `47973a6-release-record.txt`.

## 1 Results

| Clock | Target | r13 seed 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|--:|--:|--:|--:|--:|--:|--:|
| core_clk | 62.5 | 72.79 | not finished | 72.75 | 77.38 | 73.78 | 73.82 |
| sclk_left | 125 | **119.33** | | 161.39 | 148.50 | 152.88 | 164.72 |
| sclk_right | 125 | **120.85** | | 154.37 | 168.66 | 137.68 | 147.51 |
| mac_tx_clk | 125 | 143.47 | | 145.10 | 149.12 | 150.99 | 142.96 |
| rgmii0_rxc | 125 | 175.44 | | 157.26 | 157.18 | 151.01 | 163.61 |
| rgmii1_rxc | 125 | 151.70 | | 174.34 | 180.54 | 158.40 | 163.53 |
| reg_clk | 50 | 138.58 | | 160.10 | 122.20 | 162.36 | 159.24 |
| router1 | | | | 2,977 s | 5,757 s | 4,156 s | 7,988 s |

The four seeds that finished meet every clock, seed 4 (the committed seed) and seed 5 included, against one of five in
r13. No seed reported a hold or minimum-delay violation. The packed logic of seed 4 is 65,375 TRELLIS_COMB (78 %),
47,395 TRELLIS_FF and 166 DP16KD. The bitstream of seed 4 packs (sha256 in the record). The sclk paths that missed in
r13 no longer lead: the worst sclk_right path of seed 4 (7.26 ns) is a link gear's field check.

    routing   0.76  6.97 Net core.link_rx_g[9].rx.gear.fields_LUT4_Z_3_C_LUT4_C_Z[2] (117,83) -> (117,80)
    logic     0.18  7.14 Source core.link_rx_g[9].rx.gear.lookup.rules_ok_LUT4_Z.F
    setup     0.00  7.26 Source core.link_rx_g[9].rx.gear.check_negative.rules_ok_TRELLIS_FF_Q.DI
    2.02 ns logic, 5.25 ns routing

The synthesized detector still has 7 and 8 LUT levels into sclk_mid (known issue W-53), so the gain comes from the
registered edge position, which keeps the start of the path beside the pad inside the box, not from fewer levels.

## 2 Crossings and simulation

The crossing check passes on the four seeds, 25,025 items on 38 rows (`47973a6-crossings-seed*.txt`), with the rows
of 47973a6. The simulation stages of the record ran beside the seeds: sim-full 26 of 27 (ethcutsat, the model fault
later fixed in f161e1b), units failed on tb_bringup_review (known issue W-51), and cov, xcheck and netlist passed.
These figures belong to 47973a6, whose receive reset fault R-11 is fixed in bd6c54a, so the release figures are those
of the next run.

`placement-47973a6-seed4.png` shows the placement of seed 4.
