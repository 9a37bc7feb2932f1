# s02 Full-length simulation, coverage and unit runs of the whole slice

RTL of commit 2f32ae3, testbench and reference model of 3a0263d (unchanged in 2f32ae3). The full-length cases ran with
`TB_BUILD=build/tb-full3 tb/run_cases.sh 4 smoke resets20 ethload load90full resets` followed by the other eighteen
CI cases, which is the case list of `make sim-full` with the longest case started first. Every run below passed.

| Run | Command | Result |
|---|---|---|
| 90 % IQ with both ports at line rate, 3 ms | ethload case | 2,995.6 µs in 309.8 s; model 15,197 passed 0 failed, latency 1,002 passed 0 failed |
| Twenty cycles of every reset and relink under load | resets20 case | 26,051.2 µs in 1,999.0 s; model 159,069 passed 0 failed, latency 4,244 passed 0 failed |
| Twenty core resets, IQ only | resets case | 10,087.7 µs in 396.4 s; model 425 passed, latency 447 passed |
| 90 % IQ on every link, 2 ms | load90full case | 2,409.6 µs in 238.2 s; 979 frames, none lost; latency 1,003 passed |
| Nineteen CI cases | as above, and `.ci/run` in a clean clone | 19 passed, 0 failed, both times |
| Line coverage of rtl/*.v | `COV_JOBS=3 make cov` | 94.5 % of 2,833 lines against 90 % |
| Unit testbenches | `make units` | every unit passed, tb_regs everycycle exact, everycycle-bytes-over failed as required |
| CI | `env -i PATH=$PATH HOME= CI=true bash .ci/run` in a clean clone | passed in 16 min 28 s, with other runs on the machine |

## ethload

All twelve links carry 90 % of their payload rate while both ports offer line rate with 64- to 1,522-byte frames and
a timing message in every eight, and every link partner sends control frames in its IQ gaps. No IQ frame was lost,
every IQ latency was in its window (2,000.3 ns on every path against L = 2,000 ns), and every delivered Ethernet
frame matched the model in content, FCS and correction field. The delivered rates and drops are given in the
following table, as the run recorded them.

| Figure | Port 0 | Port 1 |
|---|--:|--:|
| Offered on the line, with preamble | 982.2 Mb/s (373 frames) | 980.9 Mb/s (399 frames) |
| Committed good frames | 373, 970.3 Mb/s | 399, 968.2 Mb/s |
| Dropped, no queue had room | 161 | 185 |
| Sent on the transmit pins | 109 frames, 151.7 Mb/s | 111 frames, 140.2 Mb/s |

The control-frame queues of the outputs dropped 30 to 51 frames each for want of room (outputs 0 to 11: 47, 32, 50,
30, 47, 31, 47, 37, 49, 38, 51, 36), each counted, and took 45 to 57 frames each into the links. 611 queue admissions
were decided from the queue's fill and 486 by the accounting check alone. Two Ethernet checks could not be decided to
the slot or cycle and were skipped with that count.

## resets20

Each of the twenty cycles is a core reset, a left side reset with a relink on the right, a right side reset with a
relink on the left, and a receive reset of each RGMII port, while every link outside its quiet window carries 90 % of
its payload, both ports offer line rate and links 3 and 9 send control frames. Every path's latency is given per
path in the following table. Within each core-reset segment every path kept one latency through all relinks and side
resets, so a relinked path returned to exactly its prior latency and no other path moved. Across core resets the
latency moved by 16 ns, inside the one-symbol limit (Known Issues, W-1).

| Path | Segments with frames | Alignment periods | Latency, segment 0 | Latency, segments 1 to 19 | Segments with two latencies |
|---|--:|--:|--:|--:|--:|
| 0 to 6 | 20 | 36 | 2000.300 ns | 2016.300 ns | 0 |
| 1 to 7 | 20 | 29 | 2000.300 ns | 2016.300 ns | 0 |
| 2 to 8 | 20 | 33 | 2000.300 ns | 2016.300 ns | 0 |
| 3 to 9 | 19 | 25 | 2000.300 ns | 2016.300 ns | 0 |
| 4 to 10 | 20 | 27 | 2000.300 ns | 2016.300 ns | 0 |
| 5 to 11 | 20 | 27 | 2000.300 ns | 2016.300 ns | 0 |
| 6 to 0 | 20 | 31 | 2000.300 ns | 2016.300 ns | 0 |
| 7 to 1 | 18 | 28 | 2000.300 ns | 2016.300 ns | 0 |
| 8 to 2 | 20 | 31 | 2000.300 ns | 2016.300 ns | 0 |
| 9 to 3 | 20 | 29 | 2000.300 ns | 2016.300 ns | 0 |
| 10 to 4 | 20 | 31 | 2000.300 ns | 2016.300 ns | 0 |
| 11 to 5 | 20 | 28 | 2000.300 ns | 2016.300 ns | 0 |

The record has no frame of path 3 to 9 in one segment and none of path 7 to 1 in two. The cause was not looked
into.

The 40 relinks realigned in 118.2 to 125.3 µs, each one listed in the `realignment after each relink` record, which
the model gained after the run and wrote from the same log (`python3 -m fhs_model.compare` on resets20.stim and its log),
and the 240 realignments after side resets took 109.0 to 116.4 µs. The worst, 125.3 µs, is far inside the 10 ms
limit and the 6.74 ms bound of the Slice Specification, section 11.3, which assumes a comma found only at the end
of every search. The ports received 638.8 and 638.6 Mb/s on the line, committed 3,022 and 3,134 good frames to their receive FIFOs, and sent
218 and 206. One frame on the port 0 transmit pins was cut by a core reset after 30 bytes, as the model allows. 3,862
queue admissions were decided from the fill and 8,450 by the accounting check alone, and 2,466 Ethernet checks near
the resets could not be decided to the slot or cycle and were skipped with that count (Known Issues, W-17).

## Runs that failed first

resets20 failed on its first run (commit 02fb5f3) with 290 model and 63 latency misses. None was in the RTL. The
testbench raised its side-reset flag only after the SPI write ended, so the ready LED fell with no side flagged and
every output sink was held as for a core reset, losing fragments in flight. A relink wrote LINK_CTRL = 3, which
cleared link 9's port select. The model took relinks and side resets at their stimulus time instead of their landing
behind earlier writes, and the latency check paired departures with arrivals of the same path, length and first
byte up to 22 ms earlier. All four were fixed in 3a0263d, and resets2 and resets20 then passed.

The domains case failed on its first run with two SYNC counter misses: CTRL.mac_reset forced the SYNC capture
window, which the edge search read as a rising edge. The time base now holds its search until the window holds
samples taken after the reset (e9888f7), and the case passes.

## Not run

The four-state reset run (`make xcheck`) and the smoke case on the synthesized netlist (`make netlist`) were not run
on this RTL. The whole slice did not place, so nothing here was run on a routed netlist (runs/r08-whole-slice).
