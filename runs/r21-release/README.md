# r21 Release Run of 2887418

`make release RELEASE_SIM=no` ran in a clean clone of 2887418 with an empty build folder and an empty HOME, from
03:49 to 07:04 UTC, with the committed seed 4 named before the run (runs/r20-routing-load). The simulation stages of
the same commit ran beside it in two other clean clones (runs/s15-release-simulation), so the record says that this
run alone is no release run. `2887418-release-record.txt` is the record that flow/release.sh wrote.

2887418 picks each link and output unit's register before the unit in the register file's read path, and folds each
delay line's injection mask into its write data. Synthesis took 885 s, and the netlist is byte for byte the one
placed in runs/r20-routing-load, so each seed's placement is the one given there.

## 1 Result

No seed finished routing within the limit of 10,800 s, so there is no routed clock, hold, crossing or bitstream
figure, and the committed seed did not meet its target. Seed 4 came closest, with 15,849 arcs left. The router's
queue is given in the following table at three router times, with the stop of runs/r19-release (7309b24) for the same
seed.

| Seed | Placed wire length | Arcs left at 3,800 s of routing | at 6,000 s | at the stop | Router time at the stop | r19 at the stop |
|---|--:|--:|--:|--:|--:|--:|
| 1 | 637,560 | 79,610 | 61,868 | 38,817 | 9,736 s | 27,430 |
| 2 | 639,223 | 86,895 | 69,720 | 45,365 | 9,731 s | 50,529 |
| 3 | 636,548 | 77,211 | 59,248 | 39,723 | 9,776 s | 36,601 |
| 4 | 615,055 | 64,806 | 45,870 | 15,849 | 9,719 s | 42,391 |
| 5 | 630,882 | 83,136 | 62,527 | 35,258 | 9,764 s | 53,492 |

The packed counts are 67,854 TRELLIS_COMB (81 %), 48,709 TRELLIS_FF (58 %) and 166 DP16KD (79 %), against 67,590,
48,764 and 166 on 7309b24. The mean placed wire of the five seeds fell by 4.0 %, and the mean of the arcs left at the
stop fell from 42,089 to 35,002. Only seed 4, the shortest placement, was well ahead of every seed of 7309b24.
Seed 1 placed within 0.04 % of seed 1 of 7309b24 and had more arcs left at the stop.

`placement-2887418-seed4.png` is seed 4's placement (`scripts/placement_png.py` on the placement of
runs/r20-routing-load, the same netlist and seed). Its congestion is in runs/r20-routing-load.

## 2 Cause and next step

A 4 % shorter placement took only a sixth off the arcs left, so the logic fill rather than one group of nets is
taken as the limit. The release 1.0 netlist with the new detector packed to 65,517 TRELLIS_COMB. It routed three of
five seeds in runs/r16-release before the other two were stopped at about 8,700 s, and all five in a repeat without
a limit that runs/ does not keep (5,884 to 12,874 s of routing). With the detector fix it spent 4,494
and 4,021 s routing seeds 1 and 4 (runs/r17-routing). The remap added about 2,000 TRELLIS_COMB (67,539 on ad73859,
runs/r18-release), and this change adds 264 more while it shortens the wire. The next attempt therefore cuts the
fill and compares the routing trend of its seeds with this table before a full run. Reading the host-written
settings from distributed RAM copies takes 427 TRELLIS_COMB off, but its seed 4 placed and routed worse than seed 4
here (runs/r20-routing-load), so it is not enough alone.

## 3 Not checked

No seed was routed, so the clock check, hold report, crossing check and bitstream of flow/release.sh did not run.
The pin check passed in CI, and the constraint file is unchanged since 7309b24.
