# r20 Routing Load of the Release 1.1 Netlist (7309b24, 2887418)

No seed of 7309b24 finished routing within 10,800 s (runs/r19-release). That record measured three causes on the
placed slice: the register file's read-back multiplexer, one injection mask shared by all twelve delay lines, and
the hot block RAM row of the RGMII FIFOs. This record changes the first two in the RTL, measures the third in the
floorplan, and names the committed seed of the next release run from the placements. Every run used nextpnr 0.11.1
and Yosys 0.69 with the options of `make pnr` on a host shared with other jobs. The placements were made without
routing (`--no-route --write placed.json`, the other options as `make pnr`), and `scripts/congestion.py` gives the
wire demand per tile (RUDY, in tile lengths per tile).

## 1 Changes

The read path of the link and output units no longer brings 147 setting and status bits of every unit to a shared
AND-OR. Each unit picks its register into one 32-bit word, and the twelve words are ORed into the unit word in the
same cycle as before, so a read answers two cycles after its request as it did. The unit select flops carry their
unit's hit in their data, so synthesis does not merge them. Each output's injection mask is no longer kept as a
net, so the mapper folds it into that output's write-data LUTs and only the group and place decodes are shared.

Two other forms were placed and dropped. With each unit word kept as a net (the netlist "keep" below), the read
path took 23,808 tile lengths on seed 4 against 23,924 without, and the whole slice placed longer on five of eight
seeds. With the port FIFO RAMs free of their regions (floorplan A), seeds 4 and 5 placed at 658,865 and 650,927,
and with link boxes of 14 rows and 32 columns (floorplan C) at 631,332 and 637,547, against 615,055 and 630,882
with the committed floorplan. The floorplan is therefore unchanged.

The packed logic of 2887418 is given in the following table against 7309b24.

| Netlist | LUT4 | TRELLIS_FF | CCU2C | DP16KD |
|---|--:|--:|--:|--:|
| 7309b24 | 48,883 | 48,764 | 7,532 | 166 |
| 2887418 | 49,153 | 48,709 | 7,529 | 166 |
| keep | 49,125 | 48,709 | 7,529 | 166 |

In the hierarchical count of `make area` (a clean clone of 92947d0, which has the RTL of 2887418), the register file
takes 3,040 COMB against 2,679 in runs/a04-remap-area and the twelve output ports 29,592 against 30,228. The
per-unit select costs 361 COMB more than the shared AND-OR, and the folded masks 636 fewer than twelve separate
decoders, while the flat netlist, where the twelve decoders had merged into one, grows by 270 LUT4.

## 2 Placements

The half-perimeter of every seed is given in the following table. The figures of 7309b24 are those of its release
run, and those of the new netlists are the placer's last iteration.

| Seed | 7309b24 | 2887418 | keep |
|--:|--:|--:|--:|
| 1 | 637,311 | 637,560 | 658,274 |
| 2 | 673,749 | 639,223 | 629,651 |
| 3 | 642,761 | 636,548 | 629,419 |
| 4 | 651,854 | 615,055 | 634,742 |
| 5 | 684,221 | 630,882 | 653,820 |
| 6 | | 624,160 | 644,743 |
| 7 | | 634,821 | 636,121 |
| 8 | | 656,779 | 652,529 |
| Mean of 1 to 5 | 657,979 | 631,854 | 641,181 |

On seed 4 of 2887418 the read path (the unit words, their select flops and the unit word) takes 23,924 tile lengths
against 32,299 for the AND-OR and its selects on seed 5 of 7309b24, and the delay lines' write data and mask nets
take 30,716 against 39,538. Those two account for about 17k of the 26k by which the mean of seeds 1 to 5 fell. The
rest is the placer's scatter, which spans 42k across the eight seeds of one netlist.

The congestion of seed 4 is given in the following table against seed 5 of 7309b24, the committed seed of r19
(`congestion-2887418-seed4.txt`, runs/r19-release).

| Placement | Half-perimeter | Demand mean, peak | Tiles over 150, demand above it | Tiles over 175 |
|---|--:|--:|--:|--:|
| 7309b24, seed 5 | 684,147 | 76.63, 257.10 | 465, 12,775 | 185 |
| 2887418, seed 4 | 614,981 | 71.09, 196.08 | 125, 1,716 | 25 |

The peak is still in RAM row 22 beside the receive FIFO RAMs (X67 to X79, Y21 to Y22), 61 below that of 7309b24.
Seeds 1 to 8 of 2887418 have 101 to 341 tiles over 150, and seeds 3 (101), 7 (115) and 1 (123) have fewer than
seed 4, whose mean demand is the lowest.

## 3 Flow settings measured on the same netlist

Four flow settings were tried on the netlist of 2887418 beside the release run, each once. They are given in the
following table, with seed 4 of the release run (runs/r21-release) as the reference at the same router time.

| Setting | Result |
|---|---|
| router2 with `--router2-alt-weights`, 4 threads, on the placement of seed 4 | 65,899 overused wires after the first iteration, 23,569 after 15 and 23,295 after 24, where it was stopped; router2 without the option had diverged on 7309b24 |
| `--placer heap --placer-heap-beta 0.75`, seed 4 | no placement: "Unable to find legal placement for cell 'core.link_rx_g[7].rx.gear.deliver_LUT4_D'" after 107,744,641 attempts, in the link box |
| `--no-tmdriv`, seed 4 | placed at 656,897; 143,849 arcs left at 951 s of routing against 134,803 for the release seed, and 90,249 at 7,376 s against 36,800 at 7,244 s, where it was stopped |
| `synth_ecp5` without `-nowidelut` | 50,577 LUT4, 4,724 PFUMX and 470 L6MUX21; seed 4 placed at 733,633 after the first placer iteration against 681,914, and was stopped |

The old read path with the new injection mask (the register file of 7309b24) placed seeds 3, 4 and 5 at 635,198,
659,228 and 658,377 with 48,889 LUT4, so the per-unit select is kept.

A third read path was synthesized and placed after the release run had started, and is not in the tree: the
host-written settings (LINK_CTRL, both banks of OUT_CTRL and OUT_LATENCY) read from 16-word distributed RAM copies
written with the live registers, as the address table is read, leaving only the status fields on the per-unit
path. It packs to 67,427 TRELLIS_COMB against 67,854 (48,594 LUT4, 48,823 TRELLIS_FF, 410 TRELLIS_DPR16X4), and its
register file unit testbenches pass, but seeds 3, 4 and 5 placed at 665,064, 625,190 and 638,610, longer than
2887418 on all three. Routed alone on the otherwise quiet machine, its seed 4 had 177,777 arcs left after 1,011 s
of routing, where seed 4 of 2887418 had 131,597 at 1,000 s in the release run.

## 4 Committed seed

The committed seed is named before the release run. Seed 4 placed 2887418 with the least wire and the lowest mean
demand of seeds 1 to 8, so it replaces seed 5, which had been chosen on the release 1.0 netlist.

## 5 Not done

- The shared group and place decodes of the injection could be made per output only by taking the bit number into
  each output when the injection is armed. A host that rewrites INJECT while an injection is pending would then see
  the old bit used, which is a change of behaviour, so it was not made.
- The RAM rows hold 166 of the 208 block RAMs, so the receive FIFO RAMs have no emptier stretch near their pins.
