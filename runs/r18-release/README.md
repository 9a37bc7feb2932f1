# r18 Release 1.1 candidate place and route (ad73859)

`make release` ran in a clean clone of ad73859 with an empty build folder and an empty HOME, starting at 04:06 UTC:
synthesis, then five seeds side by side (`--placer static`, `flow/floorplan.py`, router1, every clock constrained,
both RGMII receive clocks included, no allow-fail or allow-unconstrained option) under the new limit of 10,800 s per
seed, while the simulation runs of runs/s13-release-simulation went on beside them. The committed seed, 5, was named
in the record before the seeds started. The netlist differs from r16 (7bd806a) in the hitless remap (21f8b71 to
003c979) and in the phase detector's later run update with only its pad stage held beside the pad (81c379c).

## 1 Result

No seed finished routing inside the limit, so the release run failed and release 1.1 is not closed. flow/release.sh
stopped each seed at 10,800 s and recorded it as not finished (`ad73859-release-record.txt`). The router's queue of
arcs still to route fell slowly in the last hour, and at the stop it held the figures below.

| Seed | Router time at the stop | Arcs left at 3,300 s | at 6,000 s | at the stop | r16 pnr stage | 81c379c router time |
|---|--:|--:|--:|--:|--:|--:|
| 1 | 9,604 s | 90,345 | 63,920 | 45,868 | not finished | 4,494 s |
| 2 | 9,718 s | 104,568 | 80,150 | 58,675 | 8,841 s | 6,873 s |
| 3 | 9,755 s | 75,703 | 58,778 | 39,611 | 7,059 s | 3,901 s |
| 4 | 9,706 s | 78,880 | 53,422 | 33,304 | not finished | 4,021 s |
| 5 | 9,431 s | 73,040 | 41,084 | 15,519 | 8,408 s | 3,315 s |

Packed, the netlist takes 67,539 TRELLIS_COMB (80.7 %), 48,743 TRELLIS_FF and 166 DP16KD, against 65,517, 47,534
and 166 in r16 and 65,606 and 47,568 on 81c379c alone (runs/r17-routing). No routed clock, hold or crossing figure
exists for this netlist, and no bitstream was packed.

## 2 Cause

The remap's logic grows the placed wire length far more than its 3 % of logic. The seed 5 placement of this run
(a placement-only run with the same netlist, seed and options reaches the same wire length, 640,942, as the release
run's seed 5) has a half-perimeter wire length of 641,325 tile lengths against 594,038 for seed 5 of 81c379c, which
routed in 3,315 s (runs/r17-routing), and against 614k to 622k for the slow netlist of 7bd806a. `scripts/congestion.py`
puts the die's mean wire demand at 73.1 against 68.8 tile lengths per tile, with 234 tiles above 150 against 194.
Summed by the net's owner, the growth is:

| Nets of | 81c379c | ad73859 | Change |
|---|--:|--:|--:|
| register file (`core.regs`) | 31,134 | 44,175 | +13,041 |
| output settings (`core.out_latency`) | 6,570 | 8,555 | +1,985 |
| link receivers and routers (`core.link_rx_g`) | 118,750 | 136,260 | +17,510 |
| Ethernet ports (`core.eth_g`) | 34,955 | 40,289 | +5,334 |
| output ports (`core.out_g`) | 214,343 | 216,005 | +1,662 |
| whole slice | 594,038 | 641,325 | +47,287 |

The register file now drives both banks of every output's enable, source, mode and L (12 x 76 bits) to outputs on
both sides of the die, and reads back both, where release 1.0 drove one bank. The routers' own nets grew by about
10,000, most of it in nets that the remap did not touch (path-table write and read words), so the denser middle of
the die also pushes the routers apart. The hottest tiles lie in block RAM rows 20 to 22 near columns 53 to 65,
beside the crossbar and the register file.

The fix is for a later run: the second bank of each output's settings held in its output port and written over the
existing register bus, so that the register file no longer fans out 912 bits of settings, and the crossbar's
selection kept in its floorplan box. Neither was built or placed in this run.

## 3 Record

`ad73859-release-record.txt` is the record of flow/release.sh, which made it whole by itself. The placement picture
is `placement-ad73859-seed5.png`, from the placement-only run of seed 5, and `congestion-ad73859-seed5.txt` is the
congestion report of that placement. The timing estimate after placement already missed on seed 5, before routing:

    Max frequency for clock '$glbnet$core_clk': 61.00 MHz (FAIL at 62.50 MHz)
    Max frequency for clock '$glbnet$sclk_right': 111.17 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$mac_tx_clk': 115.30 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$reg_clk': 79.96 MHz (PASS at 50.00 MHz)

where seed 5 of 81c379c estimated 63.58, 142.31, 91.26 and 152.58 MHz and then met every clock once routed.

Not run: the routed checks and bitstream of any seed, and any seed with a longer limit.
