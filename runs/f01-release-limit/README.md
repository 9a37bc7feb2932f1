# f01 Release run with a limit per seed

In runs/r16-release two seeds were still routing after about 8,700 s, flow/release.sh waited for them without a
limit, and the routed checks of the finished seeds were run by hand. The release run now starts each seed's place
and route through flow/stage.sh, which runs it under `timeout` with `PNR_LIMIT` seconds (10,800 by default, reason in
the README) and a KILL 60 s after the TERM. The stage's process group is stopped, so nextpnr goes with make and the
stage cache. A stopped seed gets the record line "not finished (stopped after N s)" and fails the run. After the
last seed has finished or been stopped, the script runs the clock check, the crossing check and the bitstream of
every finished seed and writes their figures into the record through scripts/seed_record.py, which fails when a log,
a line or a figure is missing or cannot be parsed. The record names the committed seed before the seeds start and
ends with whether it met every clock.

## 1 Stopped seed on the whole slice

`make release RELEASE_SIM=no SEEDS=4 PNR_LIMIT=120` ran on 5cdcdc4 with synthesis cached. nextpnr was stopped by the
TERM 120 s after it started, before routing, and no nextpnr process of the run was left afterwards. The run exited
with status 2 from make (1 from the script). The record is `5cdcdc4-release-record-stopped.txt`, and its last lines
are:

    simulation   not run (RELEASE_SIM=no), so this is no release run  FAIL
    pnr-seed4                    not finished (stopped after 120 s)  FAIL
    seed 4       not finished, no routed checks  FAIL
      progress       routing not started
    packed from  seed 4
      packed         TRELLIS_COMB 65517/83640 (78 %), TRELLIS_FF 47534/83640 (56 %), DP16KD 166/208 (79 %)
    finished     2026-12-24 02:48:00 UTC
    committed seed 5 did not meet every clock or was not routed  FAIL
    release      FAIL

The wording of the committed-seed line was made more specific after this run (3a33387), and it now reads "was not
among the seeds run" for this case.

## 2 Flow tests

The flow tests drive the wrapper and the whole script with stand-in commands and take about 19 s of the 31 s of
`make flow-test`. The table below lists them with the result of each on the committed scripts and on a planted bad
copy.

| Test file | What it runs | Committed | Planted bad copy |
|---|---|---|---|
| test_stage_limit.py | flow/stage.sh on a stand-in nextpnr that ignores TERM and leaves a child: stopped past a 1 s limit, finished within 10 s, a failing command, the wrapper itself stopped | 4 passed | command run without `timeout`: 2 of 4 failed (exit 0 past the limit, command outlived its stopped wrapper); `timeout` without `--kill-after`: 2 of 4 failed (child outlived the limit) |
| test_release_record.py | flow/release.sh on a stand-in make, with a seed held past a 2 s limit, every seed finished, the committed seed stopped, and the whole run stopped by TERM while two seeds are held | 4 passed | release.sh passing a limit of 0 to the seeds: 2 of 3 failed (exit 0 and no stopped line), before the fourth test was added; release.sh without its trap: 1 of 4 failed (the run died on the TERM without stopping its seeds) |
| test_seed_record.py | scripts/seed_record.py on typed-in log lines, crossing summaries and bitstreams | 12 passed | no planted copy; in the seven tests of a missing or unparsed input the script exits with status 2 |

## 3 Finished seed on the whole slice

Seed 3 of the same netlist was placed and routed by `make pnr SEED=3` (02:25 to 04:12 UTC, 6,408 s in all and 5,825 s of
routing, under the limit of 10,800 s). Then `make release RELEASE_SIM=no
SEEDS=3 SEED=3` ran on 1729db8, found the place-and-route stage cached, and ran the clock check, the crossing check
and the bitstream itself in 25 s. Its record is `1729db8-release-record-seed3.txt`, and the seed's lines are:

    seed 3
      router time         5825 s
      core_clk                      75.16 MHz  target   62.50 MHz  pass
      sclk_left                    127.02 MHz  target  125.00 MHz  pass
      sclk_right                   148.79 MHz  target  125.00 MHz  pass
      hold           no violation
      crossings      25068 crossing items on 24956 endpoint inputs, 38 rows, 0 failed
      bitstream      1776089 bytes  user code 0x1729db80  sha256 010841b9e33ee711c19148ed6ccd780de1e982a30fa314a569697753bf30c5fe
    committed seed 3 met every clock, hold included
    release      FAIL

Every clock figure equals seed 3 of runs/r16-release. The run fails only because the simulations were left out.
SEED=3 was given for this run alone, and the committed seed stays 5.

## 4 Not done

The place and route of the finished seed ran before the script, not under its limit, so no whole-slice seed has
passed through the limit to the end. The KILL after the grace period was needed only by the stand-in, because
nextpnr stopped on the TERM. No full `make release` with the simulations and five seeds was run, and `make test`
was not run, only `make flow-test` (77 passed).
