# s15 Simulation of the read-path and injection-mask change (2887418)

The simulation stages of the release flow (`flow/stage.sh`) ran in two clean clones of 2887418 with an empty build
folder and an empty HOME, starting at 03:49 UTC beside the five seeds of its release run (runs/r21-release). One
clone ran sim-full and then cov, the other units, xcheck and netlist. 2887418 changes the register file's read path
of the link and output units and the delay lines' injection mask (runs/r20-routing-load), names seed 4 as the
committed seed, and adds case readback to CI.

| Run | Command | Result |
|---|---|---|
| CI and full-length cases | `make sim-full` (5,326 s) | 33 of 33 passed |
| Unit testbenches | `make units` (5,569 s) | every unit passed, the forwarder's `address` test with 324 of 324 parity drops counted as such, both insertion sweeps (3,584 and 512 bring-ups, none wrong or retried); the must-fail runs failed as required, 10 of 10 planted check violations caught |
| Line coverage of rtl/*.v | `make cov` (1,108 s) | 95.4 % of 3,059 lines against 90 % |
| Four-state reset run | `make xcheck` (650 s) | 244,218 samples from 11,820 ns, no unknown value |
| Smoke case on the synthesized netlist | `make netlist` (2,977 s) | model 235 passed, latency 127 passed |
| CI dry run | `env -i HOME=<empty> PATH=<system path> bash .ci/run` in a clean clone of 92947d0 | passed in 2,881 s beside the five seeds, the netlist case and the placement runs; 27 cases, the synchronizer check with 25,990 items and 0 failed, 15 of 15 planted faults caught |
| CI dry run | the same in a clean clone of 39afd7a, with one place-and-route run beside it | passed in 2,174 s with the same counts |

Case readback counted 128 model checks and no latency check, since it carries no frame. It reads every link and
output unit register once after writing values that differ per unit and bank.

resets20 counted 207,216 model and 4,225 latency checks, as on 96e4441, with the worst relink at 125.3 µs and the
same 914 skipped Ethernet checks (W-17). remapfull counted 75,379 and 1,358 with 101 skipped, remap 899 and 845,
and the relink of link 6 at 1,307 µs in remapfull again took 912 µs (W-66).

Not run on 2887418: tb_jitter_rate, whose figures are those of runs/s11-phase-mean-position. The runs shared the
machine with the five seeds and the placement runs of runs/r20-routing-load, so their times are not those of an idle
machine.
