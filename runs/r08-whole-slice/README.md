# r08 Whole slice with the Ethernet ports: placement does not finish

The whole slice, with both RGMII ports, the control-frame queues and the reassembly buffers, was placed with the
release flow (`make seeds`: `--placer static`, the edge-strip floorplan of `flow/floorplan.py`, router1, every clock
constrained, no allow-fail or allow-unconstrained option) on four netlists in turn, four seeds side by side each
time. No seed of any of them finished placement, so there is no routed figure, crossing check or bitstream for the
whole slice in this release. The last routed release is still r07, without the Ethernet side.

## What ran

Every run below stopped in nextpnr's strict legaliser, which follows global placement, and printed nothing more
until it was stopped.

| Commit | TRELLIS_COMB | TRELLIS_FF | FF control sets | Tiles the FFs need | Placer runs | Result |
|---|--:|--:|--:|--:|---|---|
| 8e804e1 (r07, control) | 66,452 (79 %) | 36,618 | 728 | 4,969 (48 %) | static, seed 2, floorplan | legalised 62,125 cells at once and went on to detail placement |
| 02fb5f3 | 80,213 (96 %) | 57,542 | 951 | 7,818 (75 %) | static, seeds 1 and 2; heap, seed 3 | static: "Strict legalising 90540 cells" for over 20 minutes; heap: no analytical iteration in over an hour |
| a5405ef | 70,835 (85 %) | 64,784 | 3,014 | 10,390 (99 %) | static, seeds 1 to 4; heap, seeds 1 and 2 | static: strict legalising for over 20 minutes; heap: stopped with them, still in its initial placement |
| 7859977 | 71,508 (85 %) | 62,772 | 1,225 | 8,572 (82 %) | static, seeds 1 to 4; static without floorplan, seed 1; heap, seed 1 | static: strict legalising for 38 minutes, and for 21 minutes without the floorplan; heap: no analytical iteration in 24 minutes |
| 2f32ae3 | 70,880 (85 %) | 62,916 | 1,225 | 8,589 (82 %) | static, seeds 1 to 4; simulated annealing, seeds 1 and 2; heap and static with `--placer-heap-cell-placement-timeout 100000`, seed 5 | static: strict legalising for 28 minutes, then stopped; annealing: 94,000 of 134,130 cells in its initial placement after 14 minutes, stopped; heap: gave up on a counter-block flip-flop |

The last lines of seed 1 on 2f32ae3 were these, and the other seeds and netlists ended the same way:

    Info: overlap: COMB=10.0%, FF=3.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 88402 cells...

The r07 control run on this machine passed the same step at once:

    Info: overlap: COMB=9.9%, FF=2.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 62125 cells...
    Info: HPWL after legalise: 381971.000000 (delta: 56169.937500)

The tiles column is the least number of logic tiles that the flip-flops need when every tile holds flip-flops of one
(CLK, LSR) pair only, counted from the synthesized netlist as the sum over control sets of the set's size divided by
eight, rounded up. The device has 10,455 logic tiles.

## Cause

nextpnr allows one CLK and one LSR net per logic tile on this device. A small test design showed it: sixteen
flip-flops, each with its own synchronous reset, did not fit in a region of eight tiles ("Unable to find legal
placement for all cells") and placed one to a tile in a region of sixteen. Since r07 the Ethernet side, the counter
block and the area round have raised the flip-flop count from 36,618 to 62,916, so the flip-flops alone need 82 % of
the tiles while the logic cells fill 85 % of them. The strict legaliser has to put both into the same tiles, and with
both near their limit it searches without end. The heap run with a short per-cell limit ended on

    ERROR: Unable to find legal placement for cell 'core.stats.group[9].side[1].slot[9].counter.copy_TRELLIS_FF_Q_3'
    of type 'TRELLIS_FF' after 10001 attempts

which is a flip-flop of the counter block, whose pending state takes 10,600 flip-flops. The r07 netlist, with flip-flops in 48 % of the tiles, legalised at once on this machine, so the tool
behaves as it did for r07.

Two changes followed from these runs. The counter block's two-stage gathering through flip-flop set inputs, which had
given 1,888 flip-flops a control set of their own (99 % of the tiles for flip-flops alone), was taken out in 7859977.
The RGMII receive queue was moved from distributed RAM to registers in 2f32ae3 while a pairing of its output
flip-flops was suspected; a test design with the same structure placed normally, so that was not the cause.

## What it needs

The logic cells and the flip-flop tiles must both come down well below the present 85 % and 82 % before the slice can
be placed with these placers. r07 placed at 79 % and 48 %. The largest flip-flop users are the output ports (19,000),
the counter block (10,600), the receivers (8,400), the routers (7,200) and the crossbar (3,900), listed per unit in
runs/a01-area. Not tried in this release: the counter block's pending state in block RAM, sync resets mapped to logic
instead of LSR where they split control sets, and the crossbar's lane copies given up again (844 COMB for 2,800
flip-flops).

Not checked, because nothing placed: every routed clock figure, hold, the crossing check with its new RGMII rows, the
bitstream and the placement picture.
