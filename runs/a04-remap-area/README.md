# a04 Logic of the hitless remap against the release 1.0 baseline

`make area` ran in a clean clone of 0cf30bb, whose RTL is that of the release run ad73859 (hitless remap, 21f8b71 to
003c979, with the phase detector of 81c379c). The before report is that of runs/a03-remap-baseline (77cb63e, the
release 1.0 RTL), made by the same target, and the table is

    python3 scripts/area_table.py BEFORE/utilization.txt build/area/utilization.txt

COMB is LUT4 + 2 CCU2C, and a unit is counted with every module below it.

## 1 Router units

The twelve routers grow by 240 COMB (3.8 %) and 132 flip-flops (2.4 %), against the limit of a tenth (6,930 COMB,
6,045 FF, 13 DP16KD). Each copy carries the bank bit through its beat delay, the frame's bank tag and old_open. The
beat delay is distributed RAM, and the 36-bit beat takes 5 TRELLIS_DPR16X4 per copy where the 35-bit beat took 4,
so the twelve copies hold 60 against 48. Counting each DPR16X4 as four LUTs, which is at or above what it takes once
packed, the routers grow from 6,492 to 6,780, 4.4 %, still inside the limit.

| Figure | Before | After | Change | Limit |
|---|--:|--:|--:|--:|
| COMB | 6,300 | 6,540 | +3.8 % | 6,930 |
| FF | 5,496 | 5,628 | +2.4 % | 6,045 |
| DP16KD | 12 | 12 | 0 | 13 |
| TRELLIS_DPR16X4 | 48 | 60 | +12 | |

## 2 Remap logic outside the routers

The remap's other logic lives in these units:

- Crossbar (+505 COMB, +288 FF): both banks' sources per output, the selection across a swap, the narrow tap of the
  new lane, the abort end of a frame cut at a move, on_bank and lost_start.
- Output ports (+660 COMB, +36 FF for twelve): the enable, mode and L of the frame's own bank, a start in the cycle after
  an end, and the held-frame strobe.
- Register file (+494 COMB, +579 FF): the second bank of OUT_CTRL and OUT_LATENCY for twelve outputs (12 x 38 bits),
  SWAP_TIME, SWAP_LAST, the swap, protection and completion.
- Counter block (+128 COMB, +141 FF): global counter 3, twelve remap counters and their event backlog.
- The clock unit's +24 COMB and +34 FF belong to the detector stage of 81c379c, not to the remap.

The slice grows by 2,051 COMB and 1,224 FF in this hierarchical count. The flat netlist packs to 67,539 TRELLIS_COMB
(80.7 %), 48,743 TRELLIS_FF and 166 DP16KD (runs/r18-release), against 65,517, 47,534 and 166 on 7bd806a.

## 3 Every unit

The table below is the output of the command above.

| Unit | COMB before | COMB after | Change | FF before | FF after | DP16KD before | DP16KD after |
|---|--:|--:|--:|--:|--:|--:|--:|
| out_port | 29,568 | 30,228 | +660 | 15,756 | 15,792 | 132 | 132 |
| link_rx | 9,276 | 9,276 | +0 | 7,536 | 7,536 | 0 | 0 |
| router | 6,300 | 6,540 | +240 | 5,496 | 5,628 | 12 | 12 |
| reasm | 5,496 | 5,496 | +0 | 3,192 | 3,192 | 12 | 12 |
| stats | 2,904 | 3,032 | +128 | 5,695 | 5,836 | 2 | 2 |
| xbar | 2,248 | 2,753 | +505 | 1,140 | 1,428 | 0 | 0 |
| regfile | 2,185 | 2,679 | +494 | 2,082 | 2,661 | 0 | 0 |
| eth_fwd | 1,978 | 1,978 | +0 | 1,166 | 1,166 | 0 | 0 |
| rgmii_rx | 1,568 | 1,568 | +0 | 1,504 | 1,504 | 4 | 4 |
| rgmii_tx | 1,538 | 1,538 | +0 | 1,252 | 1,252 | 4 | 4 |
| link_tx | 1,164 | 1,164 | +0 | 600 | 600 | 0 | 0 |
| eth_tx_arb | 1,099 | 1,099 | +0 | 318 | 318 | 0 | 0 |
| fhs_clocks | 446 | 470 | +24 | 360 | 394 | 0 | 0 |
| timebase | 422 | 422 | +0 | 208 | 208 | 0 | 0 |
| slot_grid | 408 | 408 | +0 | 432 | 432 | 0 | 0 |
| spi_port | 88 | 88 | +0 | 164 | 164 | 0 | 0 |
| fhs_core glue | 52 | 52 | +0 | 89 | 103 | 0 | 0 |
| reg_bridge | 43 | 43 | +0 | 184 | 184 | 0 | 0 |
| fhs_top glue | 1 | 1 | +0 | 0 | 0 | 0 | 0 |
| Total | 66,784 | 68,835 | +2,051 | 47,174 | 48,398 | 166 | 166 |
