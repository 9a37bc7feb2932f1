# s05 Simulation of the placement and mac_tx_clk changes

Between 1a06e83 and 7f37c1f the SYNC capture lost its reset (855508c), a reset in a transmitter's start cycle keeps
its frame (0f101de), the transmit FIFO issues its reads into free slots only (5c9de30), the MAC registers rd_ready
(d9f7756) and the time base registers its midway mark (7f37c1f). The MAC unit testbench gained tx_reset_start, which
fails on the RTL before 0f101de, and rgmii_tx carries a simulation check that stops the run if the registered
rd_ready ever differs from its combinational form; a planted fault (push_odd in place of its next value) stopped
the tx_gap test at 32.7 µs. Every run below passed.

| Run | RTL | Command | Result |
|---|---|---|---|
| Nineteen CI cases | 855508c | `make sim` | 19 passed, 0 failed |
| Four-state reset run | 855508c | `make xcheck` | 246,411 samples, no unknown value |
| Flow, pin tests and lint | 855508c | `make flow-test pins lint` | passed |
| Nineteen CI cases | 5c9de30 | `make sim` | 19 passed, 0 failed |
| Unit testbenches | 5c9de30 | `make units` | every unit passed |
| Full-length cases | 5c9de30 | `tb/run_cases.sh 4 resets load90full ethload resets20` | 4 passed |
| MAC unit testbench | d9f7756 | `sh tb/unit/mac/run.sh` | 12 tests passed, both bad-input checks failed as required |
| Nineteen CI cases | d9f7756 | `tb/run_cases.sh 3` with the CI case list | 19 passed, 0 failed |
| Full-length cases | d9f7756 | `tb/run_cases.sh 3 resets load90full ethload resets20` | 4 passed, counts below |
| Line coverage of rtl/*.v | d9f7756 | `make cov` | 95.3 % of 2,835 lines against 90 % |
| Smoke case on the synthesized netlist | d9f7756 | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| Nineteen CI cases | 7f37c1f | `tb/run_cases.sh` with the CI case list | 19 passed, 0 failed |
| Four-state reset run | 7f37c1f | `make xcheck` | 246,411 samples, no unknown value |
| Full-length cases | 7f37c1f | `tb/run_cases.sh 2 resets20 resets load90full ethload` | 4 passed, the same counts as d9f7756 |
| Smoke case on the synthesized netlist | 7f37c1f | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| Line coverage of rtl/*.v | 7f37c1f | `make cov` | 95.3 % of 2,838 lines against 90 % |
| Unit testbenches | 7f37c1f | `make units` | every unit passed, everycycle exact, everycycle-bytes-over failed as required |
| CI | 7f37c1f | `env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= CI=true bash .ci/run` in a clean clone | passed in 13 min 35 s |

The full-length cases of d9f7756 and 7f37c1f counted exactly what they counted on 1a06e83 (runs/s04-release-simulation):
resets20 159,069 model and 4,244 latency checks, ethload 15,197 and 1,002, resets 425 and 447, load90full 979 and
1,003, all passed. The worst of the 40 relinks in resets20 realigned in 125.3 µs (link 8) against 10 ms, and the 240
realignments after side resets and other losses took 109.0 to 116.4 µs.

The CI dry run ran while eleven place-and-route runs shared the machine. The time base has no unit testbench of
its own and is exercised by the top-level cases. The out-of-context timing of the time base ran on d9f7756, before
its last change (runs/ooc, section 13).
