# s09 Gearing phase decision with pad jitter

The phase detector of b0810ea and that of da13bf2 both place each edge run on the later of its two bits once that
bit is seen, and both take the late phase for the wanted one in rare bring-ups with pad jitter. The placement rule
is the cause, not the register stage of b0810ea. A detector that places each run on its mean position instead came
up in the wanted phase in every one of the bring-ups below. Every figure comes from tb/unit/clocks/tb_jitter_rate.v
of e417446 in Icarus 13, on the bringup.v of da13bf2, of b0810ea (unchanged at e417446) and of the planted copy
tb/unit/clocks/planted/mean_position of a247499.

## 1 Runs

Each run brings both sides up after every core reset, with a new start of each side's jitter LFSR (IDDRX2F model,
0 to J ps added to every pad change) and the pad delay stepped by span / resets, the right side half a step later.
Even resets start late (CLKDIVF release skew 0) and odd ones in the wanted phase (3,000 ps). A side is late when
any sclk rise in the 1 µs after both sides are ready is off the wanted phase. The command of one run is the
following, with OVERRIDE naming a folder holding the detector under test, `+settle_ns=0` for da13bf2 and
`+reference_run=32` for the planted copy.

    JITTER_ARGS="+insertion=90 +jitter=400 +resets=10000 +first=0 +span=16000 +seed=1 +settle_ns=128" \
      tb/unit/clocks/run.sh tb_jitter_rate

Four runs went side by side from copies of the same vvp. The Verilator pad model drops pad changes closer together
than the pad delay, so no rate was taken in Verilator.

## 2 Late Bring-Ups

The uniform sweep covers pad delays from 0 to 16 ns (10,000 core resets, 20,000 bring-ups, 30,000 or more
measurements per run, seed 1). Its results are given in the following table as late bring-ups, then misread
measurements and measurements without an answer.

| Insertion (D) | Jitter | da13bf2 | b0810ea | mean position, 32 edges |
|---|--:|---|---|---|
| 90 ps (-100 ps) | 400 ps | 1 of 20,000; 9 misread, 19 no answer | 1 of 20,000; 5 misread, 1 no answer | 0 of 20,000; none |
| 90 ps (-100 ps) | 200 ps | 0 of 20,000; 1 misread, 63 no answer | 0 of 20,000; none | 0 of 20,000; none |
| 300 ps (-310 ps) | 400 ps | 0 of 20,000; 4 misread, 298 no answer | 0 of 20,000; 0 misread, 2 no answer | 0 of 20,000; none |
| 300 ps (-310 ps) | 200 ps | 0 of 20,000; 2 misread, 542 no answer | 0 of 20,000; none | 0 of 20,000; none |

Both detectors came up late in the same bring-up (right side, pad delay 3,748 ps, reset 2,342, a late start). The
misreads of da13bf2 that the later-bit rule does not explain, and most of its measurements without an answer, come
from the pad's change at the switch to the toggle (design review R-9), which b0810ea ignores.

At 90 ps insertion every late bring-up lay at pad delays of 1,692 to 1,748 ps modulo 2 ns. A sweep of 1,680 to
1,760 ps at 90 ps insertion and 400 ps of jitter, in four runs that start at 1,680, 5,680, 9,680 and 13,680 ps
(2,500 core resets each, the seed equal to the start, 20,000 bring-ups in all), gave the figures of the following
table. No wanted start came up late, so every late bring-up is one of the 10,000 late starts.

| Detector | Late bring-ups | Misread measurements | No answer | Sides retried |
|---|---|---|---|---|
| da13bf2 | 30 of 20,000 (0.30 % of late starts) | 120 of 30,363 | 204 | 289 |
| b0810ea | 27 of 20,000 (0.27 % of late starts) | 99 of 30,146 | 20 | 90 |
| mean position, 32 edges | 0 of 20,000 | 0 of 30,000 | 0 | 0 |

The one late bring-up of 320 in tb_bringup_review on b0810ea fits these rates. Every bring-up of that testbench
starts late, and its aperture sweep at 90 ps puts 96 of them in this band (pad delays 1,700 to 1,745 ps), where
0.26 late ones are expected. With rates this low, passing that testbench on da13bf2 and failing it on b0810ea says
nothing about either.

The window's ends were swept in the same way (5,000 core resets, seed 7). At 1,890 ps insertion both release skews
start late, so every bring-up there began in the late phase. The results are given in the following table.

| Insertion (D) | b0810ea | mean position, 32 edges |
|---|---|---|
| 10 ps (-20 ps) | 18 of 10,000 late (17 of 5,000 late starts), 52 misread of 15,044 | 0 of 10,000, none misread |
| 1,890 ps (-1.9 ns) | 0 of 10,000, none misread of 20,002, 1 no answer | 0 of 10,000, none misread |

At 10 ps insertion 17 of the 18 late bring-ups lay at 1,617 to 1,699 ps modulo 2 ns, 17 of the 504 bring-ups
there.

## 3 Mechanism

Sampling points lie at every 2 ns after a core_clk edge plus the edge-clock insertion I. The reference leaves its
flop on sclk, I + 10 ps after a core edge, and the toggle on the core edge. With pad delay P and jitter j, the
edges therefore arrive at the following places after the sampling point before them.

| Edge | Place after the sampling point | Later bit taken when |
|---|---|---|
| reference | (P + 10 ps + j) modulo 2 ns | it passes the next sampling point |
| toggle | (P - I + j) modulo 2 ns | the same |

A divider in the late phase moves sclk, the reference and the frame by 4 ns (two bits) against the toggle, and
leaves each edge's place between sampling points unchanged. The geometry of a misread is therefore the same in
both phases, and only the class it lands in differs. The launch skew D is -(I + 10 ps), -100 ps at 90 ps and
-310 ps at 300 ps, which lies 100 ps and 310 ps inside the upper end of the window (-2 to 0 ns).

The later-bit rule places each run on the bit of the latest arrival it saw. While both runs see their latest
arrival, the toggle, |D| earlier, never lands on a later bit than the reference and the answer is right. When the
reference's latest arrival of its 16 edges falls short of a sampling point that the toggle's latest arrival
passes, the difference of the bits is one more. That reads the late phase as wanted (k of 3 becomes 4), and reads
the wanted phase as late (k of 1 becomes 2), which costs a slip and a retry. The rule therefore holds only while
the jitter is below |D|, 100 ps at 90 ps insertion, and a misread needs the reference's highest jitter in 16
edges to stay below J - |D|. In the b0810ea runs the highest reference jitter stayed below 300 ps in 473 of
30,008 runs at 90 ps insertion with 400 ps of jitter (1.6 %, against 1.0 % for independent uniform draws, because
successive steps of the model's LFSR correlate). It never stayed below 100 ps with 200 ps of jitter, nor below 90
ps at 300 ps insertion. Near the lower end of the window the opposite misread (two bits less) needs the
reference's latest arrival to beat the toggle's by more than 2 ns - |D|, 100 ps at 1,890 ps insertion, and none
was seen there. The testbench tests every measurement for
this crossing. At 90 ps insertion and 400 ps of jitter all 5 misreads of the uniform sweep of b0810ea had it, and
93 of the 99 of its band sweep (95 measurements had it), and 50 of the 52 at 10 ps insertion.

The failing trace of tb_bringup_review (pad 1,705 ps) fits. The reference lies 1,715 ps plus jitter after a
sampling point and takes its later bit only for jitter above 285 ps, which none of its 16 edges had. The toggle
lies at 1,615 ps and takes its later bit for jitter above 385 ps, which one edge had. The late bring-up of the
uniform sweep at 3,748 ps is alike, with the reference's highest jitter 232 ps against 242 ps needed for its later
bit and the toggle's 382 ps against 342 ps.

The later-bit rule also waits for a toggle edge on the placed bit before it loads sclk_mid. When a single rare edge
made the later bit the placed one, that wait can outlast the 250 measurement cycles, and the side retries (the
measurements without an answer of b0810ea, for example pad 3,900 ps at 300 ps insertion, where only the jitter of
exactly 400 ps reaches the later bit).

## 4 Mean Position

The planted detector keeps each run's earlier bit and counts the edges on the later one. Its position is the
earlier bit plus that share, in 1/64 bit, taken from the first 32 edges of the reference and of the toggle. The
answer is taken once from

    k = toggle position - reference position - window + 1/2 bit, modulo 8 bits

as wanted when bit 1 of k is clear, and sclk_mid is loaded at the same time from bit 2. The mean difference of two
runs lies between 0 and 1 bit of its class for every D inside the window, so each class boundary is at least half
a bit away, and the jitter only scatters the shares. With independent draws the share of one run of 32 edges
scatters by at most 0.09 bit (one standard deviation), the difference of two by at most 0.125 bit, so the margin
is four standard deviations where both runs split their edges evenly and wider elsewhere. Runs of 64 edges
(EDGES_LOG2 6) take it to 5.7.

The detector with 64 edges was run on the same sweeps through a build copy of a247499 with EDGES_LOG2 set to 6.
It came up in the wanted phase in all 80,000 bring-ups of the uniform sweeps, the 20,000 of the band and the
20,000 at the window's ends, with no misread and no measurement without an answer, the same as the 32-edge copy.

The costs are the bring-up time and the logic. At 90 ps insertion and 400 ps of jitter the median bring-up took
2,144 ns from a wanted start and 4,528 ns from a late one, against 1,504 and 3,264 ns for b0810ea. With 64 edges
tb_bringup passes every check but runs to 2.23 ms and stops at its own 2 ms limit. The detector adds two 7-bit
counts and a 9-bit difference, and the decision is registered one cycle after the last toggle edge. It was not
synthesized, so its sclk timing is open.

With OVERRIDE=tb/unit/clocks/planted/mean_position, tb/unit/clocks/run.sh passed tb_bringup, tb_bringup_review and
tb_bringup_retry in Icarus and Verilator (aperture sweeps none of 320 late or flagged at either insertion, no retry
in 5,336 Icarus and 32,000 Verilator bring-ups of the retry sweep). With the left window planted at 0,
tb_bringup still failed in Icarus with 177 of 260 and 16 of 60 bring-ups wanted, as on the later-bit rule.

## 5 Not Run and Open

- The jitter is the IDDRX2F model's, 0 to J ps from a 32-bit LFSR taken modulo J + 1, one step per pad change.
  Successive values correlate (0.15, from the model's polynomial), which makes low reference maxima more likely
  than independent draws would. Pad jitter with wander or a tail was not modelled, and the rates are the model's.
- The crossing test in the testbench counts toggle edges that arrived more than three core cycles before the
  decision and after settle_ns, an approximation of what the detector had seen.
- The planted detector was not synthesized or placed, and doc/clocks.rst (sections 3.1 to 3.4) and the design
  review still describe the later-bit rule.
- At 1,890 ps insertion the release skew of 3,000 ps starts late, so that sweep has no wanted starts.
