# c01 CI stages side by side

CI took about 36 min against its twenty-minute aim, and the time of each stage had not been measured. `make test` ran
its twelve stages one after another, although only the four netlist stages depend on another stage. The testbench
cases and the planted faults, which keep several cores busy, waited for the single-threaded synthesis, and synthesis
waited for them.

Every run below is a CI dry run (`env -i HOME=<empty> PATH=<system path> bash .ci/run`) in a clean clone with an empty
build folder, restricted to cores 6 to 14 (`taskset -c 6-14`, nine of the fifteen). Other long runs shared the machine
the whole time, first nextpnr placements and then a place-and-route release run with five seeds beside a netlist
simulation. The times are therefore not those of an idle machine, and the whole machine was not used.

## 1 Stage times of the serial run

The serial run of 0b2659c passed in 2,179 s. Each stage's start was taken from the time-stamped console and its
processor time from the run's processes, sampled every 2 s. The table below gives both, with the mean number of
cores kept busy and the most in any 10 s window.

| Stage | Wall (s) | Processor (s) | Mean cores | Peak cores |
|---|---:|---:|---:|---:|
| packages and pytest environment | 10 | | | |
| pins | 5 | 4 | 0.8 | 1.0 |
| model-test | 34 | 34 | 1.0 | 1.0 |
| flow-test | 49 | 31 | 0.6 | 1.0 |
| mutants-test | 2 | 2 | 0.9 | 1.0 |
| lint | 13 | 14 | 1.1 | 1.0 |
| sim | 514 | 2,673 | 5.2 | 7.4 |
| synth | 719 | 822 | 1.1 | 1.8 |
| copies | 3 | 2 | 0.7 | |
| depth | 4 | 4 | 1.1 | |
| pack | 23 | 24 | 1.0 | 1.0 |
| syncs | 14 | 12 | 0.9 | 1.0 |
| mutants | 788 | 4,879 | 6.2 | 9.1 |

Three stages hold 93 % of the time. sim builds its model with every core (68 s), runs smoke alone (70 s) and then
the other 26 cases eight at a time, where remap (253 s) is the longest. mutants builds a model per row with every core
and runs one case on it, five rows at a time, so its last rows (remap, 305 and 312 s) run nearly alone. synth is
Yosys on one core, with short bursts above it. The processor time of the whole run was 8,512 s, and the run peaked at
9.9 GB resident during the planted faults.

## 2 Change

`make test` now starts every stage at once as a make of its own, whose output goes to build/ci/STAGE.log. copies,
depth and pack wait for synth, and syncs waits for pack. A stage's make is given `-o synth -o pack`, so the netlist
and the packed netlist are written once, by their own stages. sim and mutants run at nice 10, because synthesis and
the stages after it form the longest chain and the flow tests hold wall-time limits of 1 to 2 s. Each pytest stage
keeps its cache under build/pytest, since four pytest runs at once would otherwise write the same cache files in the
checkout. The tests, cases and planted faults themselves are unchanged, and so are the eight jobs of sim and the five
rows of mutants.

## 3 Result

The dry run of d3a7285 passed in 981 s, of which `make test` took 969 s. Its console ends with:

    779.6 synth: passed in 768 s
    813.5 syncs: passed in 12 s
    864.8 sim: passed in 853 s
    981.0 mutants: passed in 969 s
    981.0 test: 12 stages passed in 969 s

The counts are those of the serial run: 44, 669, 101 and 32 tests, 27 of 27 cases, 4 of 4 reset-copy checks, 6 LUT
levels on each run update, 25,990 crossing items with 0 failed and 15 of 15 planted faults caught. The table below compares
the two runs.

| | Serial, 0b2659c | Side by side, d3a7285 |
|---|---:|---:|
| CI dry run | 2,179 s | 981 s |
| longest stage | mutants, 788 s | mutants, 969 s |
| synth to syncs | 763 s | 802 s |
| processor time | 8,512 s | 7,676 s |
| peak resident | 9.9 GB | 12.1 GB |

The nine cores were nearly all busy from the first minute to 800 s, and after that only the last planted-fault rows
ran. On nine cores the run is bound by processor time. On fifteen cores that time would allow 510 to 570 s, so
synthesis and the netlist stages after it (about 760 s) should set the time of a run alone on the machine.

## 4 Failure path

In a scratch clone of d3a7285, the expected exit status of `test_routed_pass_counts_not_placement` in
tests/flow/test_check_timing.py was changed from 0 to 1, and `make test` ran on the same nine cores. It exited with
status 2 after 1,150 s. The console named the stage 52 s in, with the pytest failure in the 40 lines after it:

    flow-test: FAILED (exit 2) in 53 s, last lines of build/ci/flow-test.log:
        ...
        FAILED tests/flow/test_check_timing.py::test_routed_pass_counts_not_placement
        1 failed, 100 passed in 51.95s
    make: *** [Makefile:51: stage-flow-test] Error 2

The other eleven stages ran to the end and passed, and the run ended with `make: Target 'test' not remade because of
errors.`

## 5 Whole machine

A dry run from a clean clone of 646fcc0, which adds the phony stage targets to d3a7285, ran on all fifteen cores
after the release run of runs/r23-release had ended, with no other job. It passed in 834 s, of which `make test` took
822 s, with the same counts. The stage times were:

    sim: passed in 607 s
    mutants: passed in 725 s
    synth: passed in 792 s
    pack: passed in 19 s
    syncs: passed in 11 s
    test: 12 stages passed in 822 s

Synthesis and the netlist stages after it set the time, as the processor time of section 3 predicted.

## 6 Not checked

The stage times of section 1 come from one serial run, not from a separate clone per stage.
