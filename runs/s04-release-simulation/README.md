# s04 Simulation of the RTL made smaller and re-timed for routing

Between 02cdddd and 1a06e83 the receiver, output port and shared units were made smaller (runs/a02-area), register
reads became three steps, each RGMII transmitter got its own reset flops, and the last stage of the core reset
synchronizer was repeated per unit (runs/r10-release). Three tests changed with the design. The register unit
testbench's offset check now waits for the answer and moves the offset at every cycle from the request to the
answer, and fails when the snapshot is taken a cycle late. The model's MAC reset figures moved by one mac_tx_clk
cycle (a cut frame's last byte within 24 ns, the next SFD 96 ns after the release), as the specification now says.
The netlist smoke case's readback takes the local count one cycle later, and its block RAM model loads initial
contents. Every run below passed.

| Run | RTL | Command | Result |
|---|---|---|---|
| Register port and counter block | 20708e8 | `make -C tb/unit/regs sim everycycle` | passed, everycycle exact |
| Nineteen CI cases | 20708e8 | `tb/run_cases.sh 5` with the CI case list | 19 passed, 0 failed |
| Unit testbenches | 20708e8 | `make units` | every unit passed |
| Full-length cases | 20708e8 | `tb/run_cases.sh 4 smoke resets20 resets load90full ethload` | 5 passed |
| Four-state reset run | 20708e8 | `make xcheck` | 246,411 samples, no unknown value |
| Smoke case, RTL in place of the netlist | 4031ae1 | `tb/netlist.sh --rtl` | model 235 passed 0 failed, latency 127 passed 0 failed |
| Nineteen CI cases | 1a06e83 | `tb/run_cases.sh 4` with the CI case list | 19 passed, 0 failed |
| Twenty cycles of every reset and relink under load | 1a06e83 | resets20 case | 26,051.2 µs; model 159,069 passed 0 failed, latency 4,244 passed 0 failed |
| 90 % IQ with both ports at line rate, 3 ms | 1a06e83 | ethload case | 2,995.6 µs; model 15,197 passed 0 failed, latency 1,002 passed 0 failed |
| Twenty core resets, IQ only | 1a06e83 | resets case | 10,087.7 µs; model 425 passed, latency 447 passed |
| 90 % IQ on every link, 2 ms | 1a06e83 | load90full case | 2,409.6 µs; model 979 passed, latency 1,003 passed |
| Smoke case on the synthesized netlist | 1a06e83 | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| Unit testbenches | 1a06e83 | `make units` | every unit passed, everycycle exact, everycycle-bytes-over failed as required |
| Four-state reset run | 1a06e83 | `make xcheck` | 246,411 samples, no unknown value |
| Line coverage of rtl/*.v | 1a06e83 | `COV_JOBS=4 make cov` | 95.3 % of 2,817 lines against 90 % |
| CI | 37da7e3 | `env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= CI=true bash .ci/run` in a clean clone | passed in 12 min 40 s |

The checks count exactly what they counted on 2f32ae3 (runs/s02). The worst of the 40 relinks in resets20 realigned
in 125.3 µs (link 8) against 10 ms, and the 240 realignments after side resets and other losses took 109.0 to
116.4 µs.

The first netlist run of 20708e8 failed: the block RAM model stopped at time zero on the CRC tables' initial
contents, and once it loaded them, 233 of 236 model checks failed with every time 16 ns off, because the readback
took the local count one cycle early for the new register read. Both were fixed in 4031ae1, and the RTL run of the
same flow passed before the netlist run above.
