# s11 Gearing phase decision on the mean position

The phase detector of d996d14 places each edge run, reference and toggle, on its mean position over 64 edges (the
earlier bit plus the share of edges on the later one, in 1/64 bit) and takes its answer once from the first 64
toggle edges. It replaces the later-bit rule of bf5d9fd to 4d8d379, which brought up about 0.3 % of late starts in
the late phase inside one pad-delay band with 400 ps of jitter (runs/s09-phase-jitter) and failed tb_bringup_review
on the release commit 4d8d379 (runs/s10-release-simulation). The decision is pipelined over four sclk cycles, so
sclk_mid is loaded from flops through two LUT levels.

## 1 Late Bring-Ups

Every figure comes from tb/unit/clocks/tb_jitter_rate.v in Icarus 13 on the bringup.v of d996d14, with the bench's
defaults for this detector (64-edge reference run, 128 ns settle). The sweeps are those of runs/s09-phase-jitter:
the pad delay stepped over 16 ns, even resets starting late and odd ones in the wanted phase, eight runs side by
side from one vvp. The results are given in the following table.

| Insertion (D) | Jitter | Resets, seed | Pad delays | Late bring-ups | Misread, no answer, retried |
|---|--:|---|---|---|---|
| 90 ps (-100 ps) | 400 ps | 10,000, 1 | 0 to 16 ns | 0 of 20,000 | 0, 0 of 30,000, 0 |
| 300 ps (-310 ps) | 400 ps | 10,000, 1 | 0 to 16 ns | 0 of 20,000 | 0, 0 of 30,000, 0 |
| 10 ps (-20 ps) | 400 ps | 5,000, 7 | 0 to 16 ns | 0 of 10,000 | 0, 0 of 15,000, 0 |
| 1,890 ps (-1.9 ns) | 400 ps | 5,000, 7 | 0 to 16 ns | 0 of 10,000 | 0, 0 of 20,000, 0 |
| 90 ps (-100 ps) | 400 ps | 4 x 2,500, seed = start | 1,680 to 1,760 ps plus 0, 4, 8 and 12 ns | 0 of 20,000 | 0, 0 of 30,000, 0 |

The last row is the worst band of the later-bit rule, where b0810ea brought up 27 of 20,000 late. The longest
bring-up was 6,624 ns in every run, a late start with one slip, against 4,544 ns for the 32-edge copy of s09.

## 2 Clock Unit Tests and Timing

On d996d14 with the IDDRX2F model of that commit, tb/unit/clocks/run.sh passed tb_prims, tb_bringup,
tb_bringup_review and tb_timebase in Icarus and Verilator. tb_bringup needed its watchdog raised from 2 to 4 ms,
because the whole sequence now runs to 2.24 ms. tb_bringup_retry passed in Icarus and failed in Verilator: 20
jittered bring-ups at pad delays of 15,788 to 15,809 ps timed out three times and set side_fail. The Verilator pad
model dropped changes that followed the last one sooner than the pad delay (known issue W-52 of 4d8d379), so those
runs lost most toggle edges and the 64-edge runs outlasted the 250-cycle measurement. The IDDRX2F model now carries
each pad change in one of eight delay lanes (section 3). The insertion sweeps of tb/unit/clocks/sweeps.sh passed
(3,584 bring-ups clean, 512 with 1.5 ns of jitter, none wrong or retried).

tb_lock_depth on the netlist of make synth of d996d14 counts two LUT levels into each sclk_mid flop, against 7 and 8
on 4d8d379. The detector alone, placed and routed out of context (flow/ooc/run.sh bringup, sclk constrained at
167 MHz), is given in the following table.

| Commit | Edges per run | Seed 1 sclk | Seed 2 sclk | Worst path |
|---|---|---|---|---|
| 4d8d379 (runs/ooc section 17) | 16, later bit | 246.79 MHz | | |
| working copy, 32 edges, sum in the run path | 32 | 200.32 MHz | 198.65 MHz | hits adder inside the run update |
| working copy, 32 edges, increment beside the run | 32 | 225.84 MHz | 221.14 MHz | edge_bit to take, five LUT levels |
| d996d14 | 64 | 214.96 MHz | 200.08 MHz | edge_bit to the reference run's enable, five LUT levels |

## 3 Pad Model

With the detector of d996d14 an intermediate pad model forked one process per change from an automatic task. In
Icarus 13 the forked processes of successive calls shared the task's arguments, so a pending change took the value
and delay of the next call and about half the changes were lost (983 of 2,000 at 15.8 ns with 400 ps of jitter,
in a small bench), and tb_bringup_retry failed in Icarus at pad delays of 15.78 to 15.87 ns. The lanes keep each
change's value and delay in registers of their own. In the same small bench they delivered all 2,000 changes in
Icarus and in Verilator (which also counts the initial value as a change), where the intra-assignment delay
delivered 983 in Verilator.

## 4 Not Run and Open

- The rates are the model's jitter, 0 to J ps from an LFSR per pad change. Jitter that only one launch clock
  carries is not modelled (known issue W-57).
- tb_jitter_rate runs only when named; make units runs the clock unit tests, the insertion sweeps and the detector
  cases.
- 13da047 later raised the sequencer's measurement limit from 250 to 400 core_clk cycles and changed the status
  toggle field. The decision logic is unchanged, and the jitter-rate runs were not repeated on it.
