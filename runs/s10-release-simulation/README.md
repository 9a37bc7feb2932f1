# s10 Simulation of release 1.0 (4d8d379)

The simulation runs of the release run (`make release` in a clean clone of 4d8d379 with an empty build folder and an
empty HOME, started 12:58 UTC) are below, with the CI dry run of the same commit. Between 15d1adf (runs/s08) and
4d8d379 the phase detector registers its edge position and ignores the pad for 15 sclk cycles after the switch to the
toggle (b0810ea), the receive reset takes a synchronizer per source and is held with the FIFO write side (47973a6,
bd6c54a), the model bounds the restart after a MAC reset from the transmit arbiter's pace (f161e1b), and the
testbench logs link outages and queue admissions for the model (7c5ede0, 6f17471). New unit tests are tb_counters,
tb_router_resets, tb_bringup_retry and the receive reset release cases.

| Run | Command | Result |
|---|---|---|
| CI and full-length cases | `make sim-full` (release run, 1,540 s) | 27 of 27 passed, ethcutsat 5,686 model checks |
| Unit testbenches | `make units` (release run, 1,188 s) | failed on tb_bringup_review (one late bring-up of 320, known issue W-51); every other unit passed, the counter and router must-fail runs failed as required, 8 of 8 planted check violations caught |
| Clock tests after the failure | `tb/unit/clocks/run.sh tb_timebase tb_bringup_retry` in the release clone | both passed, tb_bringup_retry with no clean-pad retry in 2,668 Icarus and 16,000 Verilator bring-ups per pass (2 of 16,000 jittered late starts retried in Verilator); run.sh stops at its first failure, so the release run did not reach them |
| Line coverage of rtl/*.v | `make cov` (release run, 207 s) | 95.1 % of 2,883 lines against 90 % |
| Four-state reset run | `make xcheck` (release run, 223 s) | 245,989 samples from 8,460 ns, no unknown value |
| Smoke case on the synthesized netlist | `make netlist` (release run, 1,000 s) | model 235 passed, latency 127 passed |
| CI dry run | `env -i HOME=... PATH=/usr/local/bin:/usr/bin:/bin nice -n 5 bash .ci/run` in a clean clone of 4d8d379 | passed in 15 min 14 s beside the release run's five seeds; 22 cases, 13 of 13 planted faults caught |

The full-length cases counted: resets20 207,085 model and 4,244 latency checks (159,054 on 15d1adf), with 987
Ethernet checks skipped (2,453 on 15d1adf: 883 fragment records after a link outage, 56 first-fragment deadlines
across a transmit outage, 48 fragment trains cut or left open) and all 12,312 queue admissions decided from their
records; ethload 19,652 and 1,002; resets 425 and 447; load90full 979 and 1,003. The worst relink in resets20
realigned in 125.3 µs against 10 ms. ethcut counts 4,806 model checks where it counted 15,742, because each frame is
now judged only against the latest MAC reset before it, and skips 51 restarts that only an upper bound decides.
phases passed with 25 model and 29 latency checks.

Not run on 4d8d379: tb/unit/clocks/sweeps.sh (the insertion sweeps and tb_lock_depth, which fails on this RTL,
known issue W-53) and tb_jitter_rate, whose figures are those of runs/s09-phase-jitter on b0810ea.
