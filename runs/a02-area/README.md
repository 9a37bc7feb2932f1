# a02 Room for routing: the whole slice at 77 % of TRELLIS_COMB

At 84.9 % of TRELLIS_COMB (commit 222e8f3) the whole slice placed on every seed, but router1 did not finish on any of
them (runs/r09-release). The IQ path alone had routed at 79 % in r07, so the logic was brought below that figure
without dropping any function. Commit 20708e8 packs to 64,802 TRELLIS_COMB (77.5 %), 47,089 TRELLIS_FF (56 %) and
166 DP16KD (80 %), against 71,036, 51,233 and 142 before.

The steps were, largest first:

- Receiver, twelve copies (0e382d1). The framer, the gear's training machine and the bring-up load each register
  on its own decoded condition, so that frame state maps to clock enables and set/reset inputs. The byte index
  starts at -12, which removes an adder, and one adder serves both the gap and the first symbol time. The two
  time adders select their first operand inside the carry chain (select_add, proven against the plain sum by
  tests/flow/test_select_add.py). The handoff keeps a symbol in the decode registers instead of separate copies.
- Output port, twelve copies (5c67bb1). The delay-line RAM no longer carries Yosys's read-during-write bypass,
  because the reader never reads a word in the cycle it is written. The writer and reader share their length
  and end-record registers instead of copying them. The zero-byte CRC step of the stamp correction runs from a
  256-entry table in one block RAM per use, which replaces two CRC byte blocks per port and costs 24 block RAMs.
  link_tx sends three sub-block inversion bits instead of a second encoder's code.
- Shared units (227833d). One-hot unit select in the register file, a two-bit beat type in the crossbar, and
  smaller room checks in the Ethernet arbiter, forwarder and receive ports.
- The register read became three steps and each RGMII transmitter got its own reset flops (20708e8). Those are
  timing changes and add 188 flip-flops.

The table below comes from `scripts/area_table.py` on two hierarchical runs of `flow/synth.ys` with `-noflatten`
(COMB = LUT4 + 2 CCU2C), before on 02cdddd and after on 20708e8. A unit is counted with every module below it. The
hierarchical total is above the packed figure, because a flat run merges logic across unit boundaries, and part of
the hierarchical saving in link_tx (648) was already shared in the flat slice.

| Unit | COMB before | COMB after | Change | FF before | FF after | DP16KD before | DP16KD after |
|---|--:|--:|--:|--:|--:|--:|--:|
| out_port | 32,204 | 29,580 | -2,624 | 19,044 | 15,756 | 108 | 132 |
| link_rx | 12,684 | 9,264 | -3,420 | 8,364 | 7,536 | 0 | 0 |
| router | 6,432 | 6,312 | -120 | 5,496 | 5,496 | 12 | 12 |
| reasm | 5,520 | 5,460 | -60 | 3,192 | 3,192 | 12 | 12 |
| stats | 2,904 | 2,904 | +0 | 5,695 | 5,695 | 2 | 2 |
| xbar | 2,374 | 2,248 | -126 | 1,152 | 1,140 | 0 | 0 |
| eth_fwd | 2,026 | 1,978 | -48 | 1,166 | 1,166 | 0 | 0 |
| regfile | 2,022 | 1,905 | -117 | 1,795 | 1,983 | 0 | 0 |
| rgmii_tx | 1,532 | 1,536 | +4 | 1,232 | 1,236 | 4 | 4 |
| rgmii_rx | 1,506 | 1,480 | -26 | 1,498 | 1,498 | 4 | 4 |
| link_tx | 1,812 | 1,164 | -648 | 768 | 600 | 0 | 0 |
| eth_tx_arb | 1,111 | 1,099 | -12 | 318 | 318 | 0 | 0 |
| timebase | 432 | 423 | -9 | 208 | 206 | 0 | 0 |
| slot_grid | 516 | 408 | -108 | 432 | 432 | 0 | 0 |
| fhs_clocks | 190 | 184 | -6 | 124 | 124 | 0 | 0 |
| spi_port | 88 | 88 | +0 | 164 | 164 | 0 | 0 |
| fhs_core glue | 52 | 52 | +0 | 12 | 12 | 0 | 0 |
| reg_bridge | 43 | 43 | +0 | 184 | 184 | 0 | 0 |
| fhs_top glue | 1 | 1 | +0 | 0 | 0 | 0 | 0 |
| Total | 73,449 | 66,129 | -7,320 | 50,844 | 46,738 | 142 | 166 |

The packed figures of the steps, each with `nextpnr-ecp5 --pack-only` on the flat netlist of `make synth`:

| Netlist | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|--:|--:|--:|
| 02cdddd | 71,036 (84.9 %) | 51,233 | 142 |
| receiver changes alone | 67,607 | 50,367 | 142 |
| shared-unit changes alone | 70,835 | 51,221 | 142 |
| receiver and output port | 65,096 | 46,911 | 166 |
| receiver, output port and shared units | 64,662 | 46,899 | 166 |
| 20708e8, with the read steps and reset flops | 64,802 (77.5 %) | 47,089 | 166 |

Each changed unit was compared with its earlier version before it was taken: the receiver's framer, gear machine,
bring-up and time base by formal equivalence in Yosys, the receiver datapath and the output port cycle by cycle
under their unit testbenches' stimulus (3.36 million and 19 tests' worth of compares, no difference), link_tx's
flip bits against a second encoder over all 512 inputs, the register file, arbiter, forwarder, receive port and
router changes by `equiv_induct`, and the crossbar by 400,000 random cycles. These harnesses are throwaway and not
part of the project.

Not done or not checked: the output port's savings rest on invariants that were argued and exercised, not proven
(the reader never reads a word in its write cycle, and the writer's end record matches the computed next address),
and they are listed in the known issues. The register file and the frame buffers gave little. The counter block's
logic is mostly LFSR feedback and the gather OR, and shrinking either would add flip-flops.
