# Out-of-Context Timing of the Units

## 1 Flow

Every unit is synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with `nextpnr-ecp5 --out-of-context` on the LFE5U-85F, speed grade 8, CABGA554 (nextpnr 0.11.1, Yosys 0.69). Each clock is constrained a third above its rate, so the full device can spend that third on distance and congestion. The flow is `flow/ooc/run.sh UNIT [SEED]`, and the clock targets are set by one pre-pack script per unit in `flow/ooc/`.

The units and their clock targets are listed in the table below.

| Unit     | Top                      | Contents                                    | Clocks and targets (MHz)       |
|----------|--------------------------|---------------------------------------------|--------------------------------|
| link_rx  | `link_rx`                | one receiver with gearing and framer        | sclk 167, core_clk 83          |
| link_tx  | `ooc_link_tx`            | slot grid and one transmitter               | sclk 167, core_clk 83          |
| router   | `router_slice`           | twelve routers and the crossbar             | core_clk 83                    |
| out_port | `out_port`               | one output (`OUTPUT` = 0)                   | core_clk 83                    |
| regs     | `ooc_regs`               | spi_port, reg_bridge, regfile and stats     | reg_clk 67, core_clk 83        |
| timebase | `timebase`               | local count, offset and SYNC capture        | mac_tx_clk 167, core_clk 83    |
| bringup  | `bringup`                | gearing phase sequencer for one side        | sclk 167, core_clk 83          |

Out-of-context packing refuses DELAYF, IDDRX2F, ODDRX2F and IDDRX1F, because their pins must reach a pad (for example `ERROR: IDDRX2F 'g' D input must be connected only to a top level input`). These cells are replaced after elaboration by fabric registers on their slow clock (`flow/ooc/stand_ins.v`), so the word side of each cell is timed and the edge-clock side is not.

The run is passed only when every clock in the unit's script has a routed result at or above its target. A log without a routed result, a clock without a target, or a target that nextpnr did not apply is a failure. Each run adds one line to `build/ooc/summary.txt`.

## 2 Commands

Seed 1 of every unit was run five at a time, and link_rx was then run again on seeds 2 and 3.

```
printf '%s\n' link_rx link_tx router out_port regs timebase bringup | xargs -P 5 -I{} flow/ooc/run.sh {} 1
flow/ooc/run.sh link_rx 2
flow/ooc/run.sh link_rx 3
flow/ooc/run.sh regs 2
flow/ooc/run.sh regs 3
flow/ooc/run.sh out_port 2
```

## 3 Results

The routed results are given in the table below. Cells are TRELLIS_COMB, TRELLIS_FF and DP16KD from the nextpnr utilisation report, and the margin is achieved over target.

| Unit     | COMB  | FF    | DP16KD | Clock      | Target | Achieved | Margin  | Seed |
|----------|------:|------:|-------:|------------|-------:|---------:|--------:|-----:|
| link_rx  | 1340  | 666   | 0      | sclk       | 167    | 114.01   | -31.7 % | 1    |
|          |       |       |        | core_clk   | 83     | 103.25   | +24.4 % | 1    |
| link_rx  | 1340  | 666   | 0      | sclk       | 167    | 107.18   | -35.8 % | 2    |
|          |       |       |        | core_clk   | 83     | 100.32   | +20.9 % | 2    |
| link_rx  | 1340  | 666   | 0      | sclk       | 167    | 115.86   | -30.6 % | 3    |
|          |       |       |        | core_clk   | 83     | 103.64   | +24.9 % | 3    |
| link_tx  | 190   | 114   | 0      | sclk       | 167    | 345.66   | +107 %  | 1    |
|          |       |       |        | core_clk   | 83     | 139.80   | +68.4 % | 1    |
| router   | 7809  | 8110  | 12     | core_clk   | 83     | 151.75   | +82.8 % | 1    |
| out_port | 3061  | 1200  | 8      | core_clk   | 83     | 102.77   | +23.8 % | 1    |
| out_port | 3061  | 1200  | 8      | core_clk   | 83     | 110.41   | +33.0 % | 2    |
| regs     | 9919  | 4430  | 2      | reg_clk    | 67     | 173.91   | +160 %  | 1    |
|          |       |       |        | core_clk   | 83     | 89.81    | +8.2 %  | 1    |
| regs     | 9919  | 4430  | 2      | core_clk   | 83     | 85.38    | +2.9 %  | 2    |
| regs     | 9919  | 4430  | 2      | core_clk   | 83     | 86.92    | +4.7 %  | 3    |
| timebase | 397   | 181   | 0      | mac_tx_clk | 167    | 377.93   | +126 %  | 1    |
|          |       |       |        | core_clk   | 83     | 108.42   | +30.6 % | 1    |
| bringup  | 101   | 57    | 0      | sclk       | 167    | 260.15   | +55.8 % | 1    |
|          |       |       |        | core_clk   | 83     | 235.68   | +184 %  | 1    |

Every unit meets its targets except link_rx, whose sclk misses 167 MHz on all three seeds and misses even the 125 MHz rate.

## 4 link_rx on sclk

The failing path runs from the gearbox shift register through the comma search and the 10-of-13 select into the 8b/10b decoder, with 12 LUT levels in one sclk cycle. The lines below are from the seed 1 report.

```
Info:   clk-to-q  0.40  0.40 Source gear.shift_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  3.57 Source gear.found_LUT4_Z.F
Info:      logic  0.18  4.50 Source gear.pick_LUT4_Z_1.F
Info:      logic  0.18  4.91 Source gear.decoder_positive.data_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_B_LUT4_Z_C_LUT4_Z.F
Info:      setup  0.00  8.77 Source gear.decoder_positive.class6_TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 6.22 ns routing
ERROR: Max frequency for clock     'sclk': 114.01 MHz (FAIL at 167.00 MHz)
```

The RTL registers `sel_code` before the decoders, but the path ends inside the decoder. Yosys turns the 6b case statement of `dec8b10b` into a ROM (`PROC_ROM pass ... Converted 2 switches`) and `memory_dff` then merges the `sel_code` register into that ROM as its address register (`merged address FF to cell`). The register is therefore placed after the 6b lookup, so the comma search, the select and half of the decode share one cycle.

To confirm the cause, the same unit was synthesized once with `proc -norom` ahead of `synth_ecp5`, which leaves the decoder as logic and keeps `sel_code` in place. The result is shown in the table below.

| Build of link_rx (seed 1)         | sclk (MHz) | core_clk (MHz) | COMB |
|-----------------------------------|-----------:|---------------:|-----:|
| Stock `synth_ecp5`                | 114.01     | 103.25         | 1340 |
| `proc -norom` before `synth_ecp5` | 138.37     | 103.86         | 1390 |

The remaining path is the comma search itself, which runs from `shift` through `comma_at`, `found` and `pick` to the `remaining` count and `sel_foreign` (10 LUT levels, 7.23 ns, of which 5.03 ns is routing). Both changes are needed in the RTL of link_rx_gear. The decoder input must stay a register, which a decoder written without a case ROM gives, as the `proc -norom` build shows. A `keep` attribute on `sel_code` was not tried. The comma search must also be split over two cycles, for example by registering `comma_at` and `comma_first` one word ahead of the select. The flow setting alone reaches 138 MHz, above the 125 MHz rate but short of the 167 MHz target, and a floorplan cannot recover a path of this depth.

## 5 regs on core_clk

The regs unit passes on all three seeds, but with the smallest margin of any core_clk unit (2.9 % to 8.2 %). The limit is the counter read in `stats`, where `read_take` takes a 197-to-1 select of pending counter pairs indexed by `slot_word`. `slot_word` is itself a select of the host and sweep words by `cnt_rd`, so the path starts at the request flop and fans out to all 197 words. The lines below are from the seed 1 report.

```
Info:   clk-to-q  0.40  0.40 Source u_regfile.cnt_rd_TRELLIS_FF_Q.Q
Info:      setup  0.00 11.13 Source u_stats.read_take_TRELLIS_FF_Q_11.DI
Info: 2.19 ns logic, 8.94 ns routing
Info: Max frequency for clock 'core_clk': 89.81 MHz (PASS at 83.00 MHz)
```

The path has 10 LUT levels, and 80 % of its delay is routing, because the select lines drive about 3,200 mux inputs spread over the unit. The placement estimates for this clock were 73.78, 66.51 and 68.20 MHz on seeds 1 to 3, well below the routed figures. The earlier figure of 81.5 MHz was not reproduced here. The unit test wrapper, which adds a direct-bus select ahead of the register file, reached 83.92 MHz on seed 1 in this flow, so this path moves by several per cent with the wrapper and with the seed. The fix belongs in `stats`. Registering `slot_word` a cycle ahead takes `cnt_rd` out of the path at the cost of one cycle of read latency, and a registered first stage of the select (16-to-1 on the low bits of the word) shortens it further. Neither change was tried here.

## 6 Long Paths for the Full Device

After placement the full device estimates core_clk at 59.6 MHz against 62.5 MHz and sclk_left at 104 MHz against 125 MHz. The longest routed path of each unit is listed in the table below, with the unit's own figure for comparison.

| Unit     | Clock      | Path                                                                  | Levels          | Delay   | Alone (MHz) |
|----------|------------|-----------------------------------------------------------------------|-----------------|--------:|------------:|
| link_rx  | sclk       | `gear.shift` to the decoder through comma search and select           | 12 LUT          | 8.77 ns | 107 to 116  |
| regs     | core_clk   | `cnt_rd` to `stats.read_take`, 197-to-1 counter select                | 10 LUT          | 11.13 ns| 85 to 90    |
| link_rx  | core_clk   | `first_time` to `new_phase`, the mod 20 phase fold (link_rx.v line 159) | 2 LUT, 15 carry | 9.69 ns | 100 to 104  |
| out_port | core_clk   | `reader.release_ptr` to `writer.time_event`, the room check in delay_writer | 4 LUT, 18 carry | 9.73 ns | 103 to 110  |
| timebase | core_clk   | `window_core` to `events`, edge time and the SYNC period check        | 2 LUT, 29 carry | 9.23 ns | 108         |
| link_tx  | core_clk   | `link.phase` to `link.handoff_positive`                               | 8 LUT           | 7.16 ns | 140         |
| router   | core_clk   | crossbar `select` enable of one output port                           | 6 LUT           | 6.59 ns | 152         |
| bringup  | sclk       | `last_bit` to the `mid_locked` enable                                 | 5 LUT           | 3.84 ns | 260         |
| link_tx  | sclk       | `capture_positive` to `remainder`                                     | 3 LUT           | 2.90 ns | 346         |

The sclk_left figure follows from link_rx. It is the only sclk unit under 167 MHz, and alone it routes at 107 to 116 MHz, below the 125 MHz rate. The six receivers of a side repeat the same path, so sclk on both sides will stay below 125 MHz until the gearbox is changed as described in section 4.

For core_clk, the regs unit has the least margin alone, and its placement estimates (66.5 to 73.8 MHz) are the closest to the full-device estimate. It is the first path to read in the full-device report. The carry chains of link_rx, out_port and timebase come next, at 9.2 to 9.7 ns each against the 16 ns period, so they are not expected to limit the full device unless placement spreads them. The router and crossbar are fast alone, but their lanes cross the die in the full device, and those registered hops are not seen by these runs.

## 7 Failure Check

The flow was run once with an impossible target of 400 MHz on both clocks of bringup, in a separate build folder. It failed as expected with exit status 1.

```
bringup    seed 1   comb    101  ff     57  dp16kd   0  sclk 400.00  260.15  core_clk 400.00  235.68  FAIL
```

The summary parser was also given bad inputs, each of which gave exit status 2. These were a log cut off before routing, a clock script with a clock that the unit does not have (`eclk` for link_rx), a clock script that lacks a clock of the unit, and a missing log.

## 8 Not Checked

The following were not checked by these runs:

- the edge-clock side of IDDRX2F, ODDRX2F and DELAYF, and the SYNC capture in IDDRX1F, which are replaced by stand-ins;
- hold, for which these logs carry no report;
- the paths between clock domains, which nextpnr reports as delays only and which are bounded by the project's crossing check on the full device;
- the reassembly RAM of link_rx and the control-frame queue of out_port, which are not yet in the RTL, so link_rx uses no DP16KD and out_port uses only the 8 of its delay line;
- outputs other than output 0, and routers other than through `router_slice`;
- seeds 2 and 3 of link_tx, router, timebase and bringup, which passed on seed 1.

## 9 Receiver After Its Fix

The receiver was changed in commit ac5360a so that its comma search runs one word ahead into a register and the
8b/10b decoder is split into a disparity-free lookup, registered, and a disparity check. It was run again through the
same flow (`BUILD=build/rxfix/ooc flow/ooc/run.sh link_rx N`) and now passes on every seed.

| Seed | sclk (target 167 MHz) | before | core_clk (target 83 MHz) | before |
|---|---|---|---|---|
| 1 | 197.12 MHz | 114.01 | 99.60 MHz | 103.25 |
| 2 | 190.66 MHz | 107.18 | 99.14 MHz | 100.32 |
| 3 | 172.15 MHz | 115.86 | 100.50 MHz | 103.64 |

The cell count changed by 5 COMB and 5 FF. The worst sclk path is now the eye-training state machine (5.1 to 5.8 ns),
with about 3 % margin on seed 3.

## 10 Every Unit of the Whole Slice, Commit a5405ef

With the Ethernet ports, control-frame queues and reassembly in the RTL, eight new units were added to the flow
(`flow/ooc/*.py`): the forwarder (`eth_fwd`), the transmit arbiter (`eth_tx_arb`), both frame buffer variants, the
timing-message correction (`ptp_fix`), the MAC receiver and transmitter (`rgmii_rx`, `rgmii_tx`) and the reassembly
buffer (`reasm`). RGMII receive and mac_tx_clk are timed at 167 MHz and core_clk at 83 MHz. The synthesis step now
uses `synth_ecp5 -nowidelut -cmp2softlogic`, as the whole slice does. Seed 1 of every unit was run five at a time:

```
printf '%s\n' link_rx link_tx router out_port regs timebase bringup frame_buf_async frame_buf_sync ptp_fix \
    rgmii_rx rgmii_tx eth_fwd reasm eth_tx_arb | xargs -P 5 -I{} flow/ooc/run.sh {} 1
```

Every unit passed every clock target, as the following table shows.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| bringup | 100 | 57 | 0 | sclk | 167 | 331.02 | +98.2 % |
| | | | | core_clk | 83 | 238.61 | +187.5 % |
| eth_fwd | 2,120 | 1,164 | 0 | clk | 83 | 108.98 | +31.3 % |
| eth_tx_arb | 588 | 159 | 0 | clk | 83 | 159.69 | +92.4 % |
| frame_buf_async | 322 | 413 | 2 | wr_clk | 167 | 205.51 | +23.1 % |
| | | | | rd_clk | 167 | 197.01 | +18.0 % |
| frame_buf_sync | 334 | 372 | 1 | core_clk | 83 | 102.10 | +23.0 % |
| link_rx | 1,176 | 699 | 0 | sclk | 167 | 176.03 | +5.4 % |
| | | | | core_clk | 83 | 108.64 | +30.9 % |
| link_tx | 147 | 114 | 0 | sclk | 167 | 340.95 | +104.2 % |
| | | | | core_clk | 83 | 188.96 | +127.7 % |
| out_port | 2,862 | 1,632 | 9 | core_clk | 83 | 92.06 | +10.9 % |
| ptp_fix | 198 | 233 | 0 | clk | 167 | 241.37 | +44.5 % |
| reasm | 476 | 314 | 1 | clk | 83 | 96.09 | +15.8 % |
| regs | 3,910 | 17,047 | 2 | reg_clk | 67 | 197.43 | +194.7 % |
| | | | | core_clk | 83 | 132.63 | +59.8 % |
| rgmii_rx | 750 | 682 | 2 | rxc | 167 | 169.46 | +1.5 % |
| | | | | mac_tx_clk | 167 | 484.73 | +190.3 % |
| | | | | core_clk | 83 | 172.15 | +107.4 % |
| rgmii_tx | 787 | 611 | 2 | mac_tx_clk | 167 | 181.69 | +8.8 % |
| | | | | core_clk | 83 | 203.17 | +144.8 % |
| router | 6,452 | 10,906 | 12 | core_clk | 83 | 164.80 | +98.6 % |
| timebase | 462 | 210 | 0 | mac_tx_clk | 167 | 236.18 | +41.4 % |
| | | | | core_clk | 83 | 105.31 | +26.9 % |

The counter block (`regs`) now passes core_clk at 132.63 MHz, 60 % above the 83 MHz target, against 85.38 to 89.81
MHz in section 5, before the counter block was rebuilt around a counter RAM with a 4-bit LFSR per strobe (commit
b32da2e) and then given OR-gathered groups and per-word read registers (a01). Its flip-flop count grew from 4,430 to
17,047 on the way. The smallest margins are the MAC receiver's RXC
(169.46 MHz, +1.5 %) and the output port (92.06 MHz, +10.9 %). Not checked here: seeds 2 and 3, hold, and the
crossings, which belong to the full-device runs.

## 11 Units Changed for Placement, Commit 2001e70

The units whose RTL changed to make the whole slice place and to shorten its long paths (runs/r09-release) were run
again alone, seed 1 each, with the same flow as section 10:

```
for unit in link_tx regs link_rx router timebase; do flow/ooc/run.sh $unit 1; done
```

Every one passed every clock target, as the following table shows.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| link_rx | 1,158 | 731 | 0 | sclk | 167 | 196.04 | +17.4 % |
| | | | | core_clk | 83 | 113.37 | +36.6 % |
| link_tx | 154 | 146 | 0 | sclk | 167 | 337.38 | +102.0 % |
| | | | | core_clk | 83 | 212.09 | +155.5 % |
| regs | 5,980 | 8,826 | 2 | reg_clk | 67 | 155.23 | +131.7 % |
| | | | | core_clk | 83 | 135.08 | +62.7 % |
| router | 7,801 | 6,406 | 12 | core_clk | 83 | 141.52 | +70.5 % |
| timebase | 461 | 210 | 0 | mac_tx_clk | 167 | 214.78 | +28.6 % |
| | | | | core_clk | 83 | 105.04 | +26.6 % |

The counter block in `regs` lost 8,221 flip-flops against section 10 (pending sums in distributed RAM, register reads
from sampled status) and kept its core_clk margin. The routers and crossbar lost 4,500 flip-flops and took 1,349
logic cells more, since the crossbar selects its lanes again and each router's beat delay sits in a RAM. The other
units were not run again.

The changes of 2001e70 were reverted in d7067a3, so link_rx, link_tx and timebase are again those of section 10, and
the router is unchanged. The register port and counter block of the reverted RTL (222e8f3) ran again the same way:

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| regs | 5,970 | 7,838 | 2 | reg_clk | 67 | 190.08 | +183.7 % |
| | | | | core_clk | 83 | 134.66 | +62.2 % |

The units whose RTL changed between a5405ef and 222e8f3 and that section 10 therefore no longer describes were run
again on 222e8f3's RTL, seed 1, three at a time. The receiver missed its sclk target on seed 1, so seeds 2 and 3 of
it were run as well. The results are given in the following table.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| frame_buf_async | 339 | 413 | 2 | wr_clk | 167 | 209.73 | +25.6 % |
| | | | | rd_clk | 167 | 197.01 | +18.0 % |
| frame_buf_sync | 332 | 372 | 1 | core_clk | 83 | 111.73 | +34.6 % |
| link_rx, seed 1 | 1,162 | 699 | 0 | sclk | 167 | 164.37 | -1.6 %, missed |
| | | | | core_clk | 83 | 110.91 | +33.6 % |
| link_rx, seed 2 | 1,162 | 699 | 0 | sclk | 167 | 174.03 | +4.2 % |
| | | | | core_clk | 83 | 107.47 | +29.5 % |
| link_rx, seed 3 | 1,162 | 699 | 0 | sclk | 167 | 169.15 | +1.3 % |
| | | | | core_clk | 83 | 117.16 | +41.2 % |
| out_port | 2,844 | 1,632 | 9 | core_clk | 83 | 91.80 | +10.6 % |
| reasm | 481 | 314 | 1 | clk | 83 | 94.07 | +13.3 % |
| rgmii_rx | 796 | 754 | 2 | rxc | 167 | 183.72 | +10.0 % |
| | | | | mac_tx_clk | 167 | 484.73 | +190.3 % |
| | | | | core_clk | 83 | 178.79 | +115.4 % |

The receiver's worst sclk path on seed 1 runs through eight LUT levels of the 8b/10b decoder's rule check
(gear.lookup.b to gear.lookup.rules_ok). The decoder was made smaller again after section 10, in 2f32ae3
(runs/a01-area), and the receiver went from 176.03 MHz there to 164.37 MHz, so it misses the third-above rule on seed
1. It is listed in doc/known_issues.rst. The
timebase, link_tx, ptp_fix, rgmii_tx, eth_fwd, eth_tx_arb and bringup units did not change and were not run again.

## 12 Units Changed for Routing Room, Commit 20708e8

The units whose RTL changed to bring the slice to 77.5 % of TRELLIS_COMB (runs/a02-area) ran again alone on
20708e8's RTL, three at a time, seed 1 each and seeds 2 and 3 for the receiver and seed 2 for the output port:

```
BUILD=build/ooc-rc1 flow/ooc/run.sh UNIT SEED
```

Every run met every clock target, as the following table shows. Margins are against the target.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| link_rx, seed 1 | 845 | 630 | 0 | sclk | 167 | 194.89 | +16.7 % |
| | | | | core_clk | 83 | 119.32 | +43.8 % |
| link_rx, seed 2 | 845 | 630 | 0 | sclk | 167 | 180.51 | +8.1 % |
| | | | | core_clk | 83 | 106.60 | +28.4 % |
| link_rx, seed 3 | 845 | 630 | 0 | sclk | 167 | 190.22 | +13.9 % |
| | | | | core_clk | 83 | 118.75 | +43.1 % |
| out_port, seed 1 | 2,631 | 1,358 | 11 | core_clk | 83 | 90.89 | +9.5 % |
| out_port, seed 2 | 2,631 | 1,358 | 11 | core_clk | 83 | 88.87 | +7.1 % |
| link_tx | 137 | 100 | 0 | sclk | 167 | 280.27 | +67.8 % |
| | | | | core_clk | 83 | 237.14 | +185.7 % |
| regs | 5,883 | 8,026 | 2 | reg_clk | 67 | 185.49 | +176.9 % |
| | | | | core_clk | 83 | 137.25 | +65.4 % |
| router | 7,676 | 6,394 | 12 | core_clk | 83 | 148.13 | +78.5 % |
| timebase | 452 | 208 | 0 | mac_tx_clk | 167 | 232.23 | +39.1 % |
| | | | | core_clk | 83 | 116.18 | +40.0 % |
| bringup | 96 | 57 | 0 | sclk | 167 | 319.69 | +91.4 % |
| | | | | core_clk | 83 | 234.85 | +183.0 % |
| rgmii_rx | 776 | 754 | 2 | rxc | 167 | 187.55 | +12.3 % |
| | | | | mac_tx_clk | 167 | 403.55 | +141.6 % |
| | | | | core_clk | 83 | 184.64 | +122.5 % |
| rgmii_tx | 804 | 613 | 2 | mac_tx_clk | 167 | 196.00 | +17.4 % |
| | | | | core_clk | 83 | 194.29 | +134.1 % |
| eth_fwd | 2,079 | 1,164 | 0 | clk | 83 | 110.52 | +33.2 % |
| eth_tx_arb | 578 | 159 | 0 | clk | 83 | 147.47 | +77.7 % |

The receiver's sclk, which missed on seed 1 in section 11, now passes on all three seeds, because its gear and
framer were rewritten with one decoded condition per register. The output port's worst path on both seeds lies
inside the control-queue frame buffer, from its RAM output through the flush logic, which did not change. The
frame buffers, reasm and ptp_fix did not change and were not run again.

## 13 Transmitter and Time Base Changed for the Whole Slice, Commit d9f7756

The RGMII transmitter (paced FIFO reads and rd_ready from a flip-flop), the frame buffer and the time base (SYNC
capture without reset) ran again alone on d9f7756's RTL, seed 1 each, with `flow/ooc/run.sh UNIT 1`. Every run met
every clock target.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| rgmii_tx | 795 | 614 | 2 | mac_tx_clk | 167 | 195.85 | +17.3 % |
| | | | | core_clk | 83 | 205.97 | +148.2 % |
| frame_buf_async | 339 | 413 | 2 | wr_clk | 167 | 209.73 | +25.6 % |
| | | | | rd_clk | 167 | 197.01 | +18.0 % |
| timebase | 453 | 205 | 0 | mac_tx_clk | 167 | 206.61 | +23.7 % |
| | | | | core_clk | 83 | 120.90 | +45.7 % |
| timebase, 7f37c1f | 451 | 207 | 0 | mac_tx_clk | 167 | 285.39 | +70.9 % |
| | | | | core_clk | 83 | 118.93 | +43.3 % |

The time base ran once more on 7f37c1f, whose registered midway mark removed its half-cycle path. The
frame_buf_async wrapper builds the buffer without PACED_READ, so the paced form is timed only inside rgmii_tx.
Alone, rgmii_tx met mac_tx_clk by the same margin as before the change (196.00 MHz in section 12). Its misses on the
whole slice come from placement across the die, not from its logic depth (runs/r10-release).

## 14 MAC Receiver, Transmitter and Frame Buffer Changed for the Whole Slice, Commit e80ef46

The receiver (stamp and header from registers, pushes staged, line from the IDDRX1F outputs), the transmitter
(pushing and the push-count and head flags registered) and the frame buffer (parity of the staged word taken as it
enters the stage) ran alone on e80ef46's RTL, seed 1 each, with `flow/ooc/run.sh UNIT 1`. The same three ran on
164a3e0, a trial that takes one parity flag per byte and is not on the main line (runs/r11-release, section 5).

| Unit | Commit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|---|--:|--:|--:|---|--:|--:|--:|
| rgmii_rx | e80ef46 | 778 | 768 | 2 | rxc | 167 | 189.86 | +13.7 % |
| | | | | | mac_tx_clk | 167 | 467.29 | +179.8 % |
| | | | | | core_clk | 83 | 145.58 | +75.4 % |
| rgmii_tx | e80ef46 | 796 | 618 | 2 | mac_tx_clk | 167 | 143.29 | -14.2 % |
| | | | | | core_clk | 83 | 225.38 | +171.5 % |
| frame_buf_async | e80ef46 | 336 | 412 | 2 | wr_clk | 167 | 207.94 | +24.5 % |
| | | | | | rd_clk | 167 | 136.91 | -18.0 % |
| rgmii_rx | 164a3e0 | 763 | 769 | 2 | rxc | 167 | 173.16 | +3.7 % |
| rgmii_tx | 164a3e0 | 800 | 619 | 2 | mac_tx_clk | 167 | 152.86 | -8.5 % |
| frame_buf_async | 164a3e0 | 331 | 413 | 2 | rd_clk | 167 | 146.39 | -12.3 % |

The receiver passes. The transmitter and the frame buffer miss the third above mac_tx_clk, though both still
exceed its 125 MHz: the staged parity flag is now taken from the block RAM's output, whose clock-to-output is 4.26
ns on this device, through the parity LUTs. Before 90e63b3 the flag came from the staged word and the two units
reached 195.85 and 197.01 MHz (section 13), but on the whole slice that path ran on through the flush to the
pipeline clear (8.24 ns, runs/r11-release, section 1). The per-byte flags of 164a3e0 take three LUT levels from the
RAM instead of four and gain 9.5 MHz. The misses are listed in doc/known_issues.rst (T-4).

## 15 Nibble Parities and Flags Cleared Through Their Data Inputs, Commit 2a15f90

The frame buffer now stages the four nibble parities of the RAM word, one LUT after the block RAM's output, and
finishes the check against the stored parity bits from flip-flops. The FIFO's injection flag, the transmitter's
head_open and rd_drop, and the receiver's rd_hold are set and cleared through their data inputs, and the receiver's
parser takes the byte position from its index alone. The three units ran alone on 2a15f90's RTL, seed 1 each, with
`flow/ooc/run.sh UNIT 1`. Their sources are the same at 56b648d.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| rgmii_rx | 775 | 773 | 2 | rxc | 167 | 190.77 | +14.2 % |
| | | | | mac_tx_clk | 167 | 468.16 | +180.3 % |
| | | | | core_clk | 83 | 179.21 | +115.9 % |
| rgmii_tx | 799 | 623 | 2 | mac_tx_clk | 167 | 177.27 | +6.1 % |
| | | | | core_clk | 83 | 209.29 | +152.2 % |
| frame_buf_async | 330 | 417 | 2 | wr_clk | 167 | 202.18 | +21.1 % |
| | | | | rd_clk | 167 | 179.28 | +7.4 % |

All three pass a third above their clocks. The transmitter and the frame buffer gain 34.0 and 42.4 MHz on e80ef46
(section 14), because one LUT level instead of four follows the RAM's 4.26 ns clock-to-output.

## 16 Release 1.0, Commit 15d1adf

The units whose synthesized logic changed for release 1.0 ran alone on the release commit's RTL, seed 1 each, with
`flow/ooc/run.sh UNIT 1`. The register file gained the PHASE and ETH_DELAY registers and a distributed-RAM copy of
the address table for read-back, the bring-up detector its reference edge, the receiver its registered CRC byte,
either-pairing SFD search, DELAYF controls and held FIFO reset, and the transmitter, FIFO, arbiter and output port
their flags through data inputs.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| regs | 6,301 | 8,125 | 2 | reg_clk | 67 | 199.20 | +197.3 % |
| | | | | core_clk | 83 | 141.20 | +70.1 % |
| eth_fwd | 2,079 | 1,164 | 0 | core_clk | 83 | 110.52 | +33.2 % |
| bringup | 121 | 93 | 0 | sclk | 167 | 225.58 | +35.1 % |
| | | | | core_clk | 83 | 166.89 | +101.1 % |
| rgmii_rx | 817 | 750 | 2 | rxc | 167 | 199.88 | +19.7 % |
| | | | | mac_tx_clk | 167 | 427.53 | +156.0 % |
| | | | | core_clk | 83 | 181.46 | +118.6 % |
| rgmii_tx | 803 | 621 | 2 | mac_tx_clk | 167 | 180.54 | +8.1 % |
| | | | | core_clk | 83 | 225.53 | +171.7 % |
| frame_buf_async | 337 | 417 | 2 | wr_clk | 167 | 217.39 | +30.2 % |
| | | | | rd_clk | 167 | 179.86 | +7.7 % |
| eth_tx_arb | 578 | 159 | 0 | core_clk | 83 | 163.13 | +96.5 % |
| out_port | 2,651 | 1,358 | 11 | core_clk | 83 | 88.34 | +6.4 % |

Every unit passes a third above its clocks. The receiver gains 9.1 MHz on rxc against 2a15f90 (section 15), from the
fabric register ahead of the CRC. The output port keeps the least margin, 6.4 %, on a path inside its delay writer,
down from 10.6 % in section 12; it now holds 11 block RAMs instead of 9 and 274 fewer flip-flops, and the path was
not traced further. Only seed 1 was run, and the other units were not rerun,
because their synthesized logic did not change.

## 17 Release 1.0, Commit 4d8d379

The two units changed after 15d1adf ran alone on the RTL of 4d8d379, seed 1 each, with `flow/ooc/run.sh UNIT 1`: the
bring-up detector with its registered edge position, switch hold-off and registered valid (b0810ea), and the receiver
with a synchronizer per reset source and the receiver held with its FIFO write side (bd6c54a).

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin |
|---|--:|--:|--:|---|--:|--:|--:|
| bringup | 141 | 106 | 0 | sclk | 167 | 246.79 | +47.8 % |
| | | | | core_clk | 83 | 227.32 | +173.9 % |
| rgmii_rx | 823 | 754 | 2 | rxc | 167 | 207.90 | +24.5 % |
| | | | | mac_tx_clk | 167 | 424.63 | +154.3 % |
| | | | | core_clk | 83 | 175.28 | +111.2 % |

Both pass a third above their clocks. The other units' synthesized logic did not change and they were not rerun.

## 18 Mean-Position Phase Decision, Commit d996d14

The bring-up detector ran alone on the RTL of d996d14, seeds 1 and 2, with `flow/ooc/run.sh bringup SEED`: each run
placed on its mean position over 64 edges and the decision pipelined over four sclk cycles. The other units did not
change and were not rerun.

| Unit | COMB | FF | DP16KD | Clock | Target | Seed 1 | Seed 2 | Worse margin |
|---|--:|--:|--:|---|--:|--:|--:|--:|
| bringup | 235 | 171 | 0 | sclk | 167 | 214.96 | 200.08 | +19.8 % |
| | | | | core_clk | 83 | 244.20 | 232.07 | +179.6 % |

Both seeds pass a third above their clocks. The sclk margin is smaller than on 4d8d379 (+47.8 %), and the worst path
now runs from edge_bit through the run's near test to the enable of the reference run registers (five LUT levels, 5.0
ns on seed 2). The lock path into sclk_mid is two LUT levels, where it set the worst path of seed 4's sclk_right in
the whole slice of 4d8d379 (runs/r15-release).

## 19 Hitless Remap, Commits 21f8b71 and 003c979

The units that the remap changed ran alone, seed 1 each, with `BUILD=build/ooc-remap flow/ooc/run.sh UNIT 1`: the
routers and crossbar (`router_slice`, bank bit, old_open, selection across a swap) and the output port (banked
settings, start after an end, held-frame strobe) on 21f8b71, the register port and counters (banked output
registers, swap, protection, remap counters) on 003c979. The crossbar has no wrapper of its own and is timed inside
`router_slice`.

| Unit | COMB | FF | DP16KD | Clock | Target | Achieved | Margin | Before (section) |
|---|--:|--:|--:|---|--:|--:|--:|--:|
| router | 8,482 | 6,755 | 12 | core_clk | 83 | 145.14 | +74.9 % | 148.13 (12) |
| out_port | 2,694 | 1,361 | 11 | core_clk | 83 | 92.93 | +12.0 % | 90.89 (12) |
| regs | 6,905 | 8,845 | 2 | reg_clk | 67 | 183.79 | +174.3 % | 199.20 (16) |
| | | | | core_clk | 83 | 130.60 | +57.3 % | 141.20 (16) |

Every unit passes a third above its clocks. The worst core_clk path of `router_slice` now runs from a crossbar
source register through an output's sop decode, its hold test and the abort of a frame for other outputs into the
reset of a mid-die register (6.89 ns). The output port's worst path still starts at the control-queue RAM output.
Seeds 2 and 3 were not run.

## 20 Run Update One Stage Later, Commit 81c379c

The bring-up detector ran alone on the RTL of 81c379c, seeds 1 and 2, with `BUILD=dir flow/ooc/run.sh bringup SEED`.
The run takes each word one sclk cycle later with its drift already classed, and the run's flags and settle count
are flops (Clock and Reset Plan, section 3.2). The other units did not change and were not rerun.

| Unit | COMB | FF | DP16KD | Clock | Target | Seed 1 | Seed 2 | Worse margin |
|---|--:|--:|--:|---|--:|--:|--:|--:|
| bringup | 261 | 192 | 0 | sclk | 167 | 226.24 | 236.24 | +35.5 % |
| | | | | core_clk | 83 | 227.22 | 236.80 | +173.8 % |

Both seeds pass a third above their clocks, and the worse sclk margin rose from +19.8 % on d996d14 to +35.5 %, for 26
more COMB and 21 more flip-flops. The worst sclk path of seed 1 now runs from late through the near test into the
run update, 4.42 ns in all.
