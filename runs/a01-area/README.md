# a01 Room on the device: the whole slice under 85 % of TRELLIS_COMB

With the Ethernet ports, control-frame queues and reassembly buffers added (commit 02fb5f3), `make synth` and
`make pack` gave 80,213 TRELLIS_COMB of 83,640 (95.9 %) and 57,542 TRELLIS_FF. Neither placer finished on it. Seeds 1
and 2 with `--placer static` and the committed floorplan reached an overlap of 12.8 % COMB at the end of global
placement and then stayed in "Strict legalising 90540 cells" from 7 to 29 minutes into the run without further
output, so they were stopped. Seed 3 with `--placer heap` and the same floorplan stayed in its main analytical
placer for 66 minutes without a result and was stopped too. The cause was first taken to be density, and the logic
was reduced without dropping any function. Placement still did not finish afterwards, for a reason found later
(runs/r08-whole-slice).

Commit 2f32ae3 packs to 70,880 TRELLIS_COMB (84.7 %) and 62,916 TRELLIS_FF (75 %), 142 DP16KD, under the issue's
working figure of 85 % (71,094). The steps were, largest first:

- Output port, twelve copies: SECDED coders share their parity folds, the delay writer drops its allocation-end
  adder, the reader shares one pointer incrementer and loads each header register once, the scheduler advances its
  CRC correction one byte at a time as the frame is sent and tests the look-ahead horizon without an adder, the
  8b/10b encoder table is split on its top bit, and the twelve outputs share one error-injection decoder.
- Crossbar: every output keeps a cleared copy of each lane, and the selected copy passes a plain OR, which costs
  2,800 flip-flops for 844 COMB.
- Register file: every readable word sits in its own register, held at zero unless addressed, and the answer is
  their OR (733 COMB for 1,700 flip-flops).
- Receivers share one mod-20 unit for both phase figures, and the 8b/10b decoder is built from logic instead of two
  case ROMs. The Ethernet arbiter selects a 16-bit header lane, and the 28 frame buffers share one injection pattern.
- Synthesis with `-cmp2softlogic` maps compares against constants to LUTs (1,210 COMB on 02fb5f3 alone).
- The counter block's pending sums grew to 10 bits, which removes the wrap of review row C-7. Its group copies were
  gathered through flip-flop set inputs for a while (a5405ef, 70,835 COMB), which saved 580 COMB but gave 1,888
  flip-flops a control set of their own, and that was undone in 7859977 (r08).

The per-unit figures below come from `scripts/area_table.py`, run on two hierarchical syntheses (`synth_ecp5
-noflatten`, COMB = LUT4 + 2 CCU2C), the before column on 02fb5f3 without `-cmp2softlogic` and the after column on
2f32ae3 with it. A unit is counted with every module below it. The hierarchical total is above the packed figure,
because a flat run merges logic across unit boundaries.

| Unit | COMB before | COMB after | Change | FF before | FF after | DP16KD |
|---|--:|--:|--:|--:|--:|--:|
| out_port | 37,152 | 32,468 | -4,684 | 19,752 | 19,044 | 108 |
| link_rx | 13,932 | 12,672 | -1,260 | 8,040 | 8,364 | 0 |
| router | 6,360 | 6,144 | -216 | 7,200 | 7,200 | 12 |
| reasm | 5,604 | 5,532 | -72 | 3,132 | 3,192 | 12 |
| stats | 2,881 | 2,849 | -32 | 10,592 | 11,191 | 2 |
| eth_fwd | 1,999 | 1,999 | +0 | 1,166 | 1,166 | 0 |
| link_tx | 3,012 | 1,812 | -1,200 | 768 | 768 | 0 |
| rgmii_tx | 1,530 | 1,530 | +0 | 1,232 | 1,232 | 4 |
| xbar | 2,373 | 1,529 | -844 | 1,152 | 3,948 | 0 |
| rgmii_rx | 1,416 | 1,500 | +84 | 1,354 | 1,498 | 4 |
| regfile | 2,017 | 1,284 | -733 | 1,795 | 3,486 | 0 |
| eth_tx_arb | 1,601 | 1,112 | -489 | 290 | 318 | 0 |
| slot_grid | 516 | 516 | +0 | 432 | 432 | 0 |
| timebase | 431 | 432 | +1 | 208 | 208 | 0 |
| fhs_clocks | 192 | 190 | -2 | 124 | 124 | 0 |
| spi_port | 86 | 85 | -1 | 164 | 164 | 0 |
| fhs_core glue | 52 | 52 | +0 | 12 | 12 | 0 |
| reg_bridge | 42 | 42 | +0 | 184 | 184 | 0 |
| fhs_top glue | 1 | 1 | +0 | 0 | 0 | 0 |
| Total | 81,197 | 71,749 | -9,448 | 57,597 | 62,531 | 142 |

No behaviour at the pins changed. The nineteen CI cases and the unit testbenches of the changed units passed on
2f32ae3, and each changed unit was also compared cycle by cycle against its earlier version in throwaway harnesses
that are not part of the project (crossbar 900k cycles, scheduler 400k, SECDED by formal equivalence at 64 bits,
the 8b/10b decoder over all 2,048 code and disparity pairs).

Not done: the flip-flop count rose by 5,374, mostly in the crossbar and the register file, and flip-flops now need
82 % of the logic tiles, which is what stops placement (runs/r08-whole-slice). The earlier plan's idea of one-bit
flags for rare strobes was dropped, because tb_regs fires those strobes every second cycle.
