# s03 Simulation of the RTL changed to place the whole slice

The RTL changed twice for placement (runs/r09-release): commit 222e8f3 moved the counter block's pending sums and the
router's beat delay into distributed RAM and undid the crossbar's lane copies and the register file's per-word read
registers, and commit 2001e70 gave the receivers and slot grids their own copy of the local count, answered register
reads from sampled status and gave each Ethernet port its own synchronizer of the MAC reset request. The testbench and
the reference model did not change, apart from the unit testbenches of link_rx and link_tx, which now feed the next
count to the copy in each unit. Every run below passed.

| Run | RTL | Command | Result |
|---|---|---|---|
| Nineteen CI cases | 222e8f3 | `tb/run_cases.sh 7` with the CI case list | 19 passed, 0 failed |
| Full-length cases | 222e8f3 | `tb/run_cases.sh 4 resets load90full ethload resets20` | 4 passed |
| Unit testbenches | 222e8f3 | `make units` | every unit passed, everycycle exact, everycycle-bytes-over failed as required |
| Four-state reset run | 222e8f3 | `make xcheck` | 246,411 samples, no unknown value |
| Nineteen CI cases | 2001e70 | `tb/run_cases.sh 7` with the CI case list | 19 passed, 0 failed |
| Twenty cycles of every reset and relink under load | 2001e70 | resets20 case | 26,051.2 µs; model 159,069 passed 0 failed, latency 4,244 passed 0 failed |
| 90 % IQ with both ports at line rate, 3 ms | 2001e70 | ethload case | 2,995.6 µs; model 15,197 passed 0 failed, latency 1,002 passed 0 failed |
| Twenty core resets, IQ only | 2001e70 | resets case | 10,087.7 µs; model 425 passed, latency 447 passed |
| 90 % IQ on every link, 2 ms | 2001e70 | load90full case | 2,409.6 µs; model 979 passed, latency 1,003 passed |
| Register port and counter block | 2001e70 | `make -C tb/unit/regs sim everycycle everycycle-bytes-over` | passed, everycycle exact, everycycle-bytes-over failed as required |
| Changed units | 2001e70 | link_rx, link_tx, clocks, phy and mac unit testbenches | passed |
| Four-state reset run | 2001e70 | `make xcheck` | 246,411 samples, no unknown value |
| Line coverage of rtl/*.v | d7067a3, the RTL of 222e8f3 | `COV_JOBS=5 make cov` | 94.5 % of 2,873 lines against 90 % |
| Smoke case on the synthesized netlist | d7067a3 | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| CI | d7067a3 | `env -i PATH=$PATH HOME= CI=true bash .ci/run` in a clean clone | passed in 11 min 14 s |

The checks count exactly what they counted on 2f32ae3 (runs/s02), and the worst of the 40 relinks in resets20 still
realigned in 125.3 µs. The counter block's RAM version was also compared cycle by cycle with its flip-flop version over
30 million random cycles, and read independently with its own comparison (doc/design_review.rst, rows C-8 to C-10),
in throwaway harnesses outside the project.

The first try at 2001e70 registered the MAC reset once more per port instead of giving each port its own
synchronizer. The domains case failed on it with eight frames cut and restarted 8 ns late ("expected last byte by
455104 got 455112"), since the reset reached the ports one mac_tx_clk cycle later. The port synchronizers keep the
old timing and the case passes.

The changes of 2001e70 were reverted in d7067a3 (runs/r09-release), so the RTL on main is that of 222e8f3, and the
rows for 222e8f3 and d7067a3 above are the ones that describe it. The netlist smoke case simulates the Yosys netlist
with flow/carry_map.v applied, before the carry-pin trim, which changes only pins that nothing reads.
