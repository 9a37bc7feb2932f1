# s14 Simulation of the lock-loss, synchronizer and parity changes (96e4441)

The simulation stages of the release flow (`flow/stage.sh`, sim-full, units, cov, xcheck and netlist one after the
other) ran in a clean clone of 96e4441 with an empty build folder and an empty HOME, starting at 21:43 UTC, beside
the five seeds of the release run of 7309b24 (runs/r19-release). 96e4441 has the RTL of 7309b24 and adds the model's
parity count, the cases pllstatus, pllphy and ethaddr, the forwarder unit test `address`, the status-pin checks of the
testbench and the crossing tables' new rows. Between ad73859 (runs/s13) and 7309b24 the status LEDs, IRQ_N and PHY
reset pins take the lock's clear, the receive FIFO injection arms leave a core_clk flop, the DELAYF limit flags and
RXC loss flag are synchronized one by one, and the forwarder counts a give-up after an address-word parity error as
a parity drop.

| Run | Command | Result |
|---|---|---|
| CI and full-length cases | `make sim-full` (4,912 s) | 32 of 32 passed |
| Unit testbenches | `make units` (4,905 s) | every unit passed, the forwarder's `address` test with 0 of 648 damaged frames miscounted, the eight detector cases, both insertion sweeps (3,584 and 512 bring-ups, none wrong or retried); the must-fail runs failed as required, 10 of 10 planted check violations caught |
| Line coverage of rtl/*.v | `make cov` (567 s) | 95.4 % of 3,055 lines against 90 % |
| Four-state reset run | `make xcheck` (747 s) | 244,218 samples from 11,820 ns, no unknown value |
| Smoke case on the synthesized netlist | `make netlist` (3,204 s) | model 235 passed, latency 127 passed |
| CI dry run | `env -i HOME=<empty> PATH=$PATH bash .ci/run` in a clean clone of 96e4441 | passed in 2,218 s beside the five seeds and sim-full; 26 cases, the synchronizer check with 25,990 items and 0 failed, 15 of 15 planted faults caught |
| CI dry run | the same in a clean clone of c30cd2c (96e4441 merged into main) | passed in 2,329 s beside the five seeds and the unit runs, with the same counts |

The new cases counted:

| Case | Model checks | Latency checks | What it shows |
|---|--:|--:|---|
| pllstatus | 3 | 0 | LEDs low and IRQ_N high through a 5 µs reference stop with an enabled alarm |
| pllphy | 4 | 0 | both PHY reset pins low through the same stop, ETH_CTRL read back as 0 |
| ethaddr | 176 | 0 | every bit 0 to 17 of the first data word injected on both ports, each damaged frame a parity drop |
| domains | 1,270 | 175 | its lock loss now also judged at the status pins |

In the three lock-loss cases led[0] fell 108 to 140 ns after the reference stopped, came back 5,149 to 5,157 ns
after it returned, and both sides were up 6,672 ns after that.

resets20 counted 207,216 model and 4,225 latency checks, as on ad73859, with the worst relink at 125.3 µs and the
same 914 skipped Ethernet checks (W-17). remapfull counted 75,379 and 1,358 with 101 skipped, remap 899 and 845,
and the relink of link 6 at 1,307 µs in remapfull again took 912 µs (W-66).

Not run on 96e4441: tb_jitter_rate, whose figures are those of runs/s11-phase-mean-position, and an Icarus run of
the new cases, which only compile there. The CI dry runs shared the machine, so their times are not those of an idle
machine.
