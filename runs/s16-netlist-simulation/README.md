# s16 Netlist Simulation of the Even-Width Carry Map (f375867)

f375867 changes synthesis only: flow/carry_map.v maps even-width adders with a constant carry-in and BI without a
feed-in cell (runs/r22-carry-feed-ins), and the Makefile names seed 1 as the committed seed. Its rtl/, tb/, sim/ and
constraints/ are those of 2887418, and of tests/cases/ only carry_adders.v, an input of the flow tests, differs.

The netlist stage of the release flow (`flow/stage.sh`) ran in a clean clone of f375867 with an empty build folder
and an empty HOME, from 10:21 UTC beside the release run of the same commit (runs/r23-release), held to the release
run's six cores. `f375867-sim-record.txt` is the record it wrote.

| Run | Command | Result |
|---|---|---|
| Smoke case on the synthesized netlist | `make netlist` (2,939 s) | model 235 passed, latency 127 passed |

Synthesis took 752 s and the Verilator model of the netlist 1,183 s. The counts are those of the netlist case of
2887418 (runs/s15-release-simulation).

Not run on f375867: sim-full, units, cov and xcheck. They simulate the RTL, which is that of 2887418, where all of them
passed (runs/s15-release-simulation). The carry map's equivalence to the RTL is proven per adder by
tests/flow/test_carry_map.py, which CI runs.
