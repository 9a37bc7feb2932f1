# s06 Simulation of the MAC path changes

Between 7f37c1f and e80ef46 the receiver loads its stamp, header and good-frame record from registers (e40f400),
the transmitter registers pushing and its push-count and head-length flags (c0f3b5b), the receiver stages each push
before its write queue (64543d8), the FIFO takes the parity of the staged word as it enters the stage (90e63b3),
the receiver takes its line from the IDDRX1F outputs with a stamp latency of 28 ns (a27b7fa), and the FIFO's direct
branch reads out_word again (e80ef46, the same signal as ram_q). Every run below passed unless it says otherwise.

| Run | RTL | Command | Result |
|---|---|---|---|
| MAC unit testbench | e40f400 | `sh tb/unit/mac/run.sh` | 12 tests passed, both bad-input checks failed as required |
| Nineteen CI cases | e40f400 | `make sim` | 19 passed, 0 failed |
| MAC unit testbench | c0f3b5b | `sh tb/unit/mac/run.sh` | as above; before the testbench drove mac_rst 1 ps after the edge, tx_reset stopped on the new pushing check (a race of the zero-delay drive) |
| Nineteen CI cases | c0f3b5b | `make sim` | 19 passed, 0 failed |
| MAC unit testbench | 64543d8 | `sh tb/unit/mac/run.sh` | as above |
| Nineteen CI cases | 64543d8 | `make sim` | 19 passed, 0 failed |
| FIFO and MAC unit testbenches | 90e63b3 | `tb/unit/ethbuf/run.sh`, `tb/unit/mac/run.sh` | every test passed |
| Nineteen CI cases | 90e63b3 | `make sim` | 19 passed, 0 failed |
| CI and full-length cases | 90e63b3 | `make sim-full` | 23 passed, 0 failed |
| MAC unit testbench | a27b7fa | `sh tb/unit/mac/run.sh` | as above, receive stamp error -3.96 to +3.98 ns over 300 frames |
| Nineteen CI cases | a27b7fa | `make sim` | 19 passed, 0 failed |
| CI and full-length cases | a27b7fa | `tb/run_cases.sh 4` with the full case list, resets20 first | 23 passed, 0 failed, counts below |
| Unit testbenches | a27b7fa | `make units` | every unit passed except the reassembly unit's lint, on out_word's unused parity bits; e80ef46 mends it |
| Reassembly unit testbench | e80ef46 | `tb/unit/reasm/run.sh` | every test passed, the four broken variants caught |
| Line coverage of rtl/*.v | e80ef46 | `make cov` | 95.3 % of 2,852 lines against 90 % |
| Four-state reset run | e80ef46 | `make xcheck` | 246,411 samples, no unknown value |
| Unit testbenches | e80ef46 | `make units` | every unit passed, everycycle exact, everycycle-bytes-over failed as required |
| Smoke case on the synthesized netlist | e80ef46 | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| CI | e80ef46 | `env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= CI=true bash .ci/run` in a clean clone | passed in 12 min 23 s |
| CI and full-length cases | 164a3e0 | `tb/run_cases.sh` with the CI case list, then `tb/run_cases.sh 3 resets20 ethload load90full resets` | 19 passed, then 4 passed |

The full-length cases of a27b7fa counted exactly what they counted on 7f37c1f (runs/s05-release-simulation):
resets20 159,069 model and 4,244 latency checks, ethload 15,197 and 1,002, resets 425 and 447, load90full 979 and
1,003, all passed. The worst of the 40 relinks in resets20 realigned in 125.3 µs (link 8) against 10 ms, and the 240
realignments after side resets and other losses took 109.0 to 116.4 µs.

Each new simulation check was seen to stop on a planted fault: in rgmii_tx, the push-count flag for two bytes
compared with 4 instead of 3 (tx_gap and loop), pushing taken from T_DATA alone, and the head flag for an empty
frame inverted; in frame_buf, the staged parity flag tied low (inject_single). A planted fault in the head flag for
two bytes passed tx_gap and loop, because no test sends a transmit frame that short (doc/known_issues.rst, W-37).
With two words taken from the receive queue's free-space margin, the MAC tests failed on overrun frames.

Synthesis of e80ef46 gives the netlist of a27b7fa: the two JSON netlists have the same 102,093 cells with the same
types, parameters and connections, and the same nets; only source-position attributes differ.

The CI and full-length runs ran while up to fourteen place-and-route runs shared the machine.
