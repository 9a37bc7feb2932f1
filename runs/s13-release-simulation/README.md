# s13 Simulation of the release 1.1 candidate (ad73859)

The simulation runs of the release run (`make release` in a clean clone of ad73859 with an empty build folder and an
empty HOME, started 04:06 UTC) are below, with the CI dry run. Between 7bd806a (runs/s12) and ad73859 the slice gained
hitless path remapping (21f8b71 to 003c979), the phase detector takes each word one sclk stage later (81c379c), the
model predicts frames across swaps (1996ccf, ac94d02), and the cases remap (CI) and remapfull (sim-full) and the
unit testbenches of the swap joined the runs.

| Run | Command | Result |
|---|---|---|
| CI and full-length cases | `make sim-full` (release run, 3,970 s) | 29 of 29 passed |
| Unit testbenches | `make units` (release run, 3,299 s) | every unit passed, tb_router_bank, tb_xbar, out_port_bank_tb, tb_swap and tb_remap_counts included, tb_bringup_review, tb_bringup_retry, the eight detector cases and both insertion sweeps (3,584 and 512 bring-ups, none wrong or retried); the must-fail runs failed as required, 10 of 10 planted check violations caught |
| Line coverage of rtl/*.v | `make cov` (release run, 405 s) | 95.4 % of 3,039 lines against 90 % |
| Four-state reset run | `make xcheck` (release run, 373 s) | 244,218 samples from 11,820 ns, no unknown value |
| Smoke case on the synthesized netlist | `make netlist` (release run, 1,369 s) | model 235 passed, latency 127 passed |
| CI dry run | `env -i HOME=<empty> PATH=$PATH bash .ci/run` in a clean clone of ad73859 | passed in 2,075 s (34.6 min) beside the release run's five seeds, sim-full and the routing study's five seeds, with the machine's load near 20; 23 cases, 15 of 15 planted faults caught |

The remap cases counted:

| Case | Swaps | Model checks | Latency checks | Lost starts | Refused requests |
|---|--:|--:|--:|--:|--:|
| remap | 3 (2 timed) | 899 | 845 | 0 | 2 |
| remapfull | 22 (timed) | 75,379 | 1,358 | 3 | 0 |
| registers | 1 (at once) | 56 | 6 | 0 | 0 |

Every remap counter and global counter 3 read back what the model predicted. The 3 lost starts of remapfull belong to
the swap placed inside a 2,048-byte frame of the old source, the one that breaks the hitless rule on purpose.
remapfull's relinks realigned in 108.6 to 122.9 µs, except link 6 at 1,307 µs, which took 912 µs against the 10 ms of
the specification. The cause of that one long realignment was not looked into.

resets20 counted 207,216 model and 4,225 latency checks (207,181 and 4,225 on 7bd806a) and decided all 12,312 queue
admissions from their records. It skipped 914 Ethernet checks (828 fragment records after a link outage, 48
first-fragment deadlines across a transmit outage, 38 fragment trains cut or left open), and remapfull skipped 101
(75, 11, 6 of those kinds and 9 first frames after a MAC reset not surely in the transmit FIFO), known issue W-17.
The worst relink of resets20 realigned in 125.3 µs.

The CI dry run took 2,075 s because it shared the machine with ten place-and-route runs and the release simulations.
A second dry run, in a clean clone of 9f9a8ae (the same RTL and tests, with five planted faults run at once) on an
otherwise idle machine, passed in 1,300 s, against 1,262 s for the CI run of 77cb63e. The case remap is the longest
CI case (246 s in the release run), and `make mutants` has two more rows.

Not run on ad73859: tb_jitter_rate, whose figures are those of runs/s11-phase-mean-position on d996d14, and the
side-by-side simulation of the old and new run update, which ran on 81c379c only in the routing study's build folder.
