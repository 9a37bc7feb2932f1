# a03 Router units before the hitless remap

The hitless path remap (Architecture, section 13) may grow the router units by a tenth at most. This run measures
them on the release 1.0 RTL, so that the same commands on the remap can be compared with it. The RTL of 77cb63e is
that of the release commit 7bd806a except for one blank line in a comment of rtl/bringup.v (`git diff 7bd806a
77cb63e -- rtl` shows that line, and `git diff -w --ignore-blank-lines 7bd806a 77cb63e -- rtl` is empty), so the
figures stand for release 1.0. They come from the tree of 77cb63e with Yosys 0.69+post.

## 1 Method

The measurement is a hierarchical synthesis with `flow/synth.ys` in which both `synth_ecp5` steps also get
`-noflatten`, followed by `scripts/area_table.py` on its `stat` report. A unit is counted with every module below it,
and COMB is LUT4 + 2 CCU2C, which is what nextpnr packs into TRELLIS_COMB cells. `make area` runs exactly these
commands and writes the report and table into build/area/:

    mkdir -p build/area
    sed -e 's/synth_ecp5 -top/synth_ecp5 -noflatten -top/' -e 's#build/synth/#build/area/#g' flow/synth.ys > build/area/synth.ys
    yosys -q -l build/area/yosys.log build/area/synth.ys
    python3 scripts/area_table.py build/area/utilization.txt > build/area/table.txt

The same commands on 20708e8 give every figure of the after column of runs/a02-area (66,129 COMB, 46,738 FF and 166
DP16KD in all, router 6,312, 5,496 and 12), so this is the method of that run. The after-measurement runs `make area`
on the remap commit and compares the two reports in one table:

    python3 scripts/area_table.py BEFORE/utilization.txt build/area/utilization.txt

The table fails when the report has no fhs_core or fhs_top section (a flat run), when a module lists fewer cells by
type than its cell count, or when the report cannot be read (tests/flow/test_area_table.py).

## 2 Router units

The router units are the twelve copies of module `router`, each with its path-entry SECDED encoder and decoder. The
limit column is a tenth above the baseline, rounded down, and the twelve copies grow their block RAMs in steps of
twelve, so the limit of DP16KD leaves no room for another one.

| Figure | Twelve copies | One copy | Limit after the remap (twelve copies) |
|---|--:|--:|--:|
| COMB | 6,300 | 525 | 6,930 |
| FF | 5,496 | 458 | 6,045 |
| DP16KD | 12 | 1 | 13 |

Each copy also holds 4 TRELLIS_DPR16X4 (48 in all), which the COMB figure leaves out, as runs/a01-area and a02-area
did. nextpnr packs distributed RAM into TRELLIS_COMB and TRELLIS_RAMW cells, so a remap that adds distributed RAM to
the router must be compared on that count too (the `stat` report gives it per module).

## 3 Units that hold the other remap logic

The per-output shadow registers (enable, source, mode and L) and the selector taps will live in the crossbar, the
output ports and the register file. Their figures are listed below. The output port includes its delay
writer, which the remap changes to accept a start in the cycle after an end.

| Unit | Copies | COMB | FF | DP16KD | COMB per copy | FF per copy |
|---|--:|--:|--:|--:|--:|--:|
| xbar | 1 | 2,248 | 1,140 | 0 | 2,248 | 1,140 |
| out_port | 12 | 29,568 | 15,756 | 132 | 2,464 | 1,313 |
| delay_writer (inside out_port) | 12 | 7,320 | 4,968 | 12 | 610 | 414 |
| regfile | 1 | 2,185 | 2,082 | 0 | 2,185 | 2,082 |

The output ports hold 192 TRELLIS_DPR16X4 in their delay readers and the register file holds 16.

## 4 Every unit

The table below is `build/area/table.txt` of this run. The hierarchical total is above the packed figure of the flat
slice, because a flat run merges logic across unit boundaries. The flat netlist of the same tree packs to 65,517
TRELLIS_COMB, 47,534 TRELLIS_FF and 166 DP16KD (seed 4 log of runs/f01-release-limit), as in runs/r16-release.

| Unit | COMB | FF | DP16KD |
|---|--:|--:|--:|
| out_port | 29,568 | 15,756 | 132 |
| link_rx | 9,276 | 7,536 | 0 |
| router | 6,300 | 5,496 | 12 |
| reasm | 5,496 | 3,192 | 12 |
| stats | 2,904 | 5,695 | 2 |
| xbar | 2,248 | 1,140 | 0 |
| regfile | 2,185 | 2,082 | 0 |
| eth_fwd | 1,978 | 1,166 | 0 |
| rgmii_rx | 1,568 | 1,504 | 4 |
| rgmii_tx | 1,538 | 1,252 | 4 |
| link_tx | 1,164 | 600 | 0 |
| eth_tx_arb | 1,099 | 318 | 0 |
| fhs_clocks | 446 | 360 | 0 |
| timebase | 422 | 208 | 0 |
| slot_grid | 408 | 432 | 0 |
| spi_port | 88 | 164 | 0 |
| fhs_core glue | 52 | 89 | 0 |
| reg_bridge | 43 | 184 | 0 |
| fhs_top glue | 1 | 0 | 0 |
| Total | 66,784 | 47,174 | 166 |

## 5 Not done

No placement or timing was run for this baseline. The per-copy figures
are the twelve-copy totals divided by twelve, which is exact here because the copies share one module.
