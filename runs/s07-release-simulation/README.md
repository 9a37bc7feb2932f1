# s07 Simulation of the port path changes

Between e80ef46 and f1f77db the FIFO stages the nibble parities of the RAM word and clears its injection flag
through its data input (a50d38a), the transmitters' head_open and rd_drop and the receivers' rd_hold are set and
cleared through their data inputs, and the parser takes the byte position from its index alone (2a15f90), the
mac_tx_clk reset reaches each user through a registered copy of its own (9106114), and the model's MAC reset figures
follow the extra cycle (56b648d). The RTL of f1f77db is that of 9106114. Every run below passed unless it says
otherwise.

| Run | RTL | Command | Result |
|---|---|---|---|
| FIFO and MAC unit testbenches | a50d38a | `tb/unit/ethbuf/run.sh`, `tb/unit/mac/run.sh` | every test passed, both bad-input checks failed as required |
| MAC unit testbench | 2a15f90 without the parser change | `tb/unit/mac/run.sh` | every test passed |
| CI and full-length cases | 2a15f90 | `make sim-full` | 21 passed, 2 failed: domains (8 checks) and resets20 (1 check), on the MAC reset's extra cycle; 56b648d moves the model's figures |
| CI and full-length cases | 56b648d | `make sim-full` | 23 passed, 0 failed, counts below |
| Unit testbenches | 56b648d | `make units` | every unit passed except ethbuf, whose ptp_fix runs fix and fix_gaps stopped on the parser's new check; f1f77db mends the testbench |
| FIFO and 1588 unit testbench | f1f77db | `tb/unit/ethbuf/run.sh` | every test passed |
| FIFO and 1588 planted faults | f1f77db | `tb/unit/ethbuf/plant.sh` | every fault caught, the parser's event-type fault by fix |
| Unit testbenches | f1f77db | `make units` | every unit passed, everycycle exact, everycycle-bytes-over failed as required |
| Line coverage of rtl/*.v | f1f77db | `make cov` | 95.3 % of 2,844 lines against 90 % |
| Four-state reset run | f1f77db | `make xcheck` | 246,411 samples, no unknown value |
| Smoke case on the synthesized netlist | f1f77db | `make netlist` | model 235 passed 0 failed, latency 127 passed 0 failed |
| CI | bbde38d | `env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= CI=true bash .ci/run` in a clean clone | passed in 11 min 35 s |
| Model, flow, pin and mutant tests | f1f77db | `make model-test flow-test pins mutants-test` | 588, 37, 13 and 24 passed |

The full-length cases of 56b648d counted exactly what they counted on a27b7fa (runs/s06-release-simulation):
resets20 159,069 model and 4,244 latency checks, ethload 15,197 and 1,002, resets 425 and 447, load90full 979 and
1,003, all passed. The worst of the 40 relinks in resets20 realigned in 125.3 µs (link 8) against 10 ms, and the 240
realignments after side resets and other losses took 109.0 to 116.4 µs.

On 2a15f90 the domains case found every cut frame 8 ns later and every first frame after a MAC reset with its SFD
104 ns after the release instead of 96, and resets20 one frame cut at a core reset 4 ns after the model's bound.
These are the one cycle that the reset copies add. MAC_CUT_NS is now 32 and MAC_RESTART_SFD_NS 104, and the
specification's MAC reset row says so.

Each new simulation check was seen to stop on a planted fault: in frame_buf, the top nibble's staged parity tied low
(the random runs of the FIFO testbench), and in ptp_parse, frame_byte also set on the SFD (every MAC receive test).
scripts/check_copies.py failed on the synthesized netlist of a50d38a, where the five MAC reset copies had become one
flip-flop.

Synthesis of f1f77db gives the netlist routed in runs/r12-release, byte for byte: the fhs_top.json of f1f77db and of
9106114 compare equal.

The CI and full-length runs ran while five place-and-route runs shared the machine.
