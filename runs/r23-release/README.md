# r23 Release Run of f375867

`make release RELEASE_SIM=no` ran in a clean clone of f375867 with an empty build folder and an empty HOME, from
10:21 to 13:34 UTC, held to six of the fifteen cores (`taskset -c 0-5`, so the record gives six), with the committed
seed 1 and the release seeds 1, 2, 4, 7 and 8 named before the run (runs/r22-carry-feed-ins). The netlist case of the
same commit ran beside it on the same cores (runs/s16-netlist-simulation), and a CI measurement held to the other nine
cores shared the machine until about 11:35. `f375867-release-record.txt` is the record that flow/release.sh wrote.

f375867 has the RTL of 2887418. Its carry map starts even-width chains with a constant carry-in and BI without a
feed-in cell, which packs the slice into 67,002 TRELLIS_COMB against 67,854. Synthesis took 797 s, and the netlist is
byte for byte the one placed in runs/r22-carry-feed-ins. Seeds 1, 2, 4 and 7 placed as there, and seed 8 placed at
620,421 against 634,628, because the static placer's result for that seed changed with the cores it ran on.

## 1 Result

No seed finished routing within the limit of 10,800 s, so there is no routed clock, hold, crossing or bitstream
figure, and the committed seed did not meet its target. The router's queue is given in the following table at three
router times, with runs/r21-release (2887418) for comparison.

| Seed | Placed wire length | Arcs left at 3,800 s of routing | at 6,000 s | at the stop | Router time at the stop |
|---|--:|--:|--:|--:|--:|
| 1 | 633,298 | 64,871 | 44,164 | 16,246 | 9,770 s |
| 2 | 640,260 | 86,161 | 58,217 | 39,606 | 9,757 s |
| 4 | 634,249 | 72,298 | 46,278 | 26,433 | 9,567 s |
| 7 | 643,136 | 84,124 | 62,324 | 56,092 | 9,758 s |
| 8 | 620,421 | 93,625 | 57,685 | 26,317 | 9,683 s |
| 2887418, seed 4 | 615,055 | 64,806 | 45,870 | 15,849 | 9,719 s |
| 2887418, seeds 1 to 5 | 615,055 to 639,223 | 64,806 to 86,895 | 45,870 to 69,720 | 15,849 to 45,365 | |

From 3,800 s of routing on, the committed seed 1 kept level with or ahead of seed 4 of 2887418, by up to 6,695 arcs at
8,000 s, but its last 1,800 s cleared fewer arcs, and it stopped 397 arcs behind. At 1,000 s it had been 22,125 arcs
behind (153,722 against 131,597). The mean of the arcs left at the stop is 32,939 against 35,002 on 2887418. While the
CI measurement shared the machine the router was slower per iteration than in runs/r21-release: the seeds reached
iteration 240,000 after 753 to 1,013 s of routing, against 496 to 626 s on 2887418.

The packed counts are 67,002 TRELLIS_COMB (80 %), 48,709 TRELLIS_FF (58 %) and 166 DP16KD (79 %). The placement of
seed 1 is `placement-0b2659c-seed1.png` in runs/r22-carry-feed-ins, the same netlist and seed.

## 2 Cause

852 fewer TRELLIS_COMB took no measurable time off the routing. The placements of this netlist were 1.5 % longer on
the mean of eight seeds than those of 2887418, which is within the placer's scatter. Seed 1, with the fewest tiles
above a demand of 150, came closest, while seed 8, the shortest placement of this run, stopped with 26,317 arcs
left. Three changes aimed at the routing of release 1.1 have now been
measured in release runs: the detector with only its pad stage beside the pad (ad73859, runs/r18-release), the read
path picked inside each unit with the injection masks folded into the write data (2887418, runs/r21-release), and
this carry map with the committed seed chosen from eight placements. None brought a seed inside 10,800 s, and the
best figure is 15,849 arcs left on seed 4 of 2887418. The hot tiles of every placement since runs/r20-routing-load
sit in block RAM rows 21 and 22 by the RGMII FIFO RAMs.

## 3 Not checked

No seed was routed, so the clock check, hold report, crossing check and bitstream of flow/release.sh did not run.
The pin check passed in CI, and the constraint file is unchanged since 7309b24. The simulation stages did not run in
this release flow; the netlist case ran beside it (runs/s16-netlist-simulation), and the RTL runs are those of
2887418.
