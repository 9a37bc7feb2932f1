# r19 Place and route of the lock-loss, synchronizer and parity changes (7309b24)

`make release RELEASE_SIM=no` ran in a clean clone of 7309b24 with an empty build folder and an empty HOME, starting
at 21:24 UTC: synthesis, then five seeds side by side (`--placer static`, `flow/floorplan.py`, router1, every clock
constrained, no allow-fail or allow-unconstrained option) under the limit of 10,800 s per seed. The committed seed, 5,
was named in the record before the seeds started. The simulation runs of the same RTL ran beside the seeds in a clone
of 96e4441 (runs/s14-release-simulation), which is why the record itself notes that no simulation ran. The netlist
differs from ad73859 (runs/r18-release) in the status LEDs, IRQ_N and PHY reset flops, which the falling PLL lock now
clears, the receive FIFO injection arms, which now leave a core_clk flop before their RXC synchronizers, the DELAYF
limit flags and RXC loss flag, which are now synchronized one by one, and the forwarder's count of a give-up after an
address-word parity error.

## 1 Result

No seed finished routing inside the limit, so the run failed and the committed seed has no routed figure, no hold
or crossing result and no bitstream. flow/release.sh stopped each seed at 10,800 s and recorded it as not finished
(`7309b24-release-record.txt`). The queue of arcs still to route fell at about the rate of r18 and held the
figures below at the stop. Seed 1, with the shortest placement, came closest.

| Seed | Placed wire length | Arcs left at 3,800 s of routing | at 6,000 s | at the stop | Router time at the stop | r18 at the stop |
|---|--:|--:|--:|--:|--:|--:|
| 1 | 637,311 | 73,972 | 47,335 | 27,430 | 9,716 s | 45,868 |
| 2 | 673,749 | 88,414 | 72,338 | 50,529 | 9,710 s | 58,675 |
| 3 | 642,761 | 80,564 | 58,976 | 36,601 | 9,818 s | 39,611 |
| 4 | 651,854 | 93,544 | 67,814 | 42,391 | 9,765 s | 33,304 |
| 5 | 684,221 | 99,638 | 74,305 | 53,492 | 9,863 s | 15,519 |

Packed, the netlist takes 67,590 TRELLIS_COMB (80.8 %), 48,764 TRELLIS_FF, 389 TRELLIS_RAMW and 166 DP16KD, against
67,539, 48,743 and 166 on ad73859.

## 2 Earlier runs of this change

The first release run of the change, on 563861a (lock loss, injection arm and parity count only), was stopped by hand
after 2,546 s, because the synchronizer check then found the DELAYF flag OR and the RXC loss inverter in front of
their synchronizers and the lock-loss test found the PHY reset pins frozen, so its RTL was superseded. Its placements
already showed the spread: 687,080, 680,020, 656,829, 650,089 and 667,775 tile lengths on seeds 1 to 5, with 124,983
to 149,546 arcs in the router's queue after about 1,580 s of routing. router2 on seed 5 of the same netlist cut the
overused wires from 110,541 to 37,672 in six iterations, then raised them to 39,880 by the eighth, which is how it
diverged in runs/r05-router2-seeds, so it was stopped.

## 3 Cause

The placed wire length depends on the seed far more than on these changes. The five seeds of 7309b24 place at
637,311 to 684,221 tile lengths, a spread of 7 %, and seed 5 of 7309b24 places 43,279 longer than seed 5 of
709b78f (640,942, the same as r18), where the two netlists differ only in a few dozen flip-flops. Summed by owner,
32,812 of that difference lies in the output ports, which these changes do not touch, so it is the placer's scatter.
Every seed lies above 594,038, the length on which the release 1.0 RTL with the later detector routed in 3,315 s
(runs/r17-routing).

On the 709b78f placement, 31,665 of the register file's 44,175 tile lengths are its read-back multiplexer (the unit
fields with both banks of every output's settings, 147 bits per unit, and its pair stage), and the injection mask of
the output ports (72 nets, 11,463) is one copy that synthesis merged and fans out to all twelve outputs. The hottest
tiles of the 7309b24 seed 5 placement (`congestion-7309b24-seed5.txt`) lie in rows 21 and 22 between columns 42 and
75, on the block RAM row that the floorplan gives the four RGMII FIFOs, with a die mean of 76.6 tile lengths per tile
against 73.1 on ad73859 and 465 tiles above 150 against 234.

Not tried in this run, because the change was limited to the faults: a read-back multiplexer that selects the
register inside each unit before the unit, kept injection masks per output, and the FIFO RAMs away from the
crossbar's rows.

## 4 Record

`7309b24-release-record.txt` is the record of flow/release.sh, which made it whole by itself. The placement picture
is `placement-7309b24-seed5.png`, from a placement-only run of seed 5 with the same netlist and options, which reached
the same wire length (684,221) as the release run's seed 5, and `congestion-7309b24-seed5.txt` is the congestion
report of that placement. The timing estimates after placement already missed on every seed, as on ad73859:

    seed 1  core_clk 66.73, sclk_left 113.88 (FAIL), sclk_right 149.37, mac_tx_clk 109.81 (FAIL) MHz
    seed 5  core_clk 58.89 (FAIL), sclk_left 109.72 (FAIL), sclk_right 162.95, mac_tx_clk 88.26 (FAIL) MHz

Routed results have come out 10 to 30 % above these estimates in earlier runs, so they decide nothing alone.

Not run: the routed checks and bitstream of any seed, any seed with a longer limit, and a placement of the
changes named in section 3.
