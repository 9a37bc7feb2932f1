# s12 Simulation of release 1.0 (7bd806a)

The simulation runs of the release run (`make release` in a clean clone of 7bd806a with an empty build folder and an
empty HOME, started 17:40 UTC) are below, with the CI dry run. Between 4d8d379 (runs/s10) and 7bd806a the phase
detector places each run on its mean position over 64 edges (d996d14), the sequencer waits 400 cycles and the status
toggle field gives the class taken (13da047), the IDDRX2F model carries each pad change in a lane of its own
(28f61cb), and the model checks the continuation fragments of a control frame that started while its sink was held
(b4c144e). New unit runs are the detector cases of tb/unit/clocks/detector.sh and the insertion sweeps of
tb/unit/clocks/sweeps.sh in `make units`, and tb_lock_depth in `make test` (`make depth`).

| Run | Command | Result |
|---|---|---|
| CI and full-length cases | `make sim-full` (release run, 2,993 s) | 27 of 27 passed, ethcutsat 5,686 model checks |
| Unit testbenches | `make units` (release run, 2,827 s) | every unit passed, tb_bringup_review included (none of 640 late or flagged), tb_bringup_retry with no retry in 5,336 Icarus and 32,000 Verilator bring-ups per pass, the eight detector cases and both insertion sweeps; the counter and router must-fail runs failed as required, 8 of 8 planted check violations caught |
| LUT levels into sclk_mid | `make depth` in the release clone on its synthesis | 2 levels on each side, limit 4 |
| Line coverage of rtl/*.v | `make cov` (release run, 342 s) | 95.2 % of 2,906 lines against 90 % |
| Four-state reset run | `make xcheck` (release run, 330 s) | 244,227 samples from 11,820 ns, no unknown value |
| Smoke case on the synthesized netlist | `make netlist` (release run, 1,460 s) | model 235 passed, latency 127 passed |
| CI dry run | `env -i HOME=... PATH=/usr/local/bin:/usr/bin:/bin bash .ci/run` in a clean clone of 9cc155f | passed in 19 min 17 s beside the release run's place and route and units; 22 cases, 13 of 13 planted faults caught, tb_lock_depth 2 levels |

The full-length cases counted: resets20 207,181 model and 4,225 latency checks (207,085 and 4,244 on 4d8d379), with
920 Ethernet checks skipped (987 on 4d8d379: 832 fragment records after a link outage, 49 first-fragment deadlines
across a transmit outage, 39 fragment trains cut or left open) and all 12,312 queue admissions decided from their
records; two control frames that started while their sink was held were decided from their continuation fragments.
The transmit outage after a side reset is 6,600 ns long, against 3,256 ns on 4d8d379, because each measurement now
takes 64 edges of each kind. ethload counted 19,652 and 1,002 checks, resets 425 and 447, load90full 979 and 1,003,
and phases 25 and 29. The worst relink in resets20 realigned in 125.3 µs against 10 ms.

On the release commit the four-state run's first sample moved from 8,460 ns to 11,820 ns, because the bring-up takes
longer. The phases case brought every side up in 3,168 to 3,184 ns from a wanted start and 6,592 to 6,624 ns from a
late one (Verilator, on 28f61cb).

Not run on 7bd806a: tb_jitter_rate, whose figures are those of runs/s11-phase-mean-position on d996d14.
