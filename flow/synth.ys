# ----------------------------------------------------------------------------
# synth.ys  Synthesis of the whole slice for the LFE5U-85F
# ----------------------------------------------------------------------------

# ---- Read ------------------------------------------------------------------

read_verilog -I rtl rtl/fhs_top.v rtl/fhs_clocks.v rtl/bringup.v rtl/fhs_core.v rtl/timebase.v rtl/slot_grid.v
read_verilog -I rtl rtl/link_rx.v rtl/link_rx_gear.v rtl/dec8b10b.v rtl/crc32_byte.v
read_verilog -I rtl rtl/router.v rtl/xbar.v rtl/secded.v
read_verilog -I rtl rtl/out_port.v rtl/delay_writer.v rtl/delay_reader.v rtl/out_sched.v rtl/crc_adjust.v
read_verilog -I rtl rtl/link_tx.v rtl/enc8b10b.v
read_verilog -I rtl rtl/spi_port.v rtl/reg_bridge.v rtl/regfile.v rtl/stats.v
read_verilog -I rtl rtl/frame_buf.v rtl/ptp_fix.v rtl/rgmii_rx.v rtl/rgmii_tx.v rtl/eth_fwd.v rtl/eth_tx_arb.v
read_verilog -I rtl rtl/ctl_queue.v rtl/reasm.v rtl/ptp_parse.v rtl/event_cross.v

# ---- Keep the per-output slot grids apart -----------------------------------

# The twelve slot grids are identical, so opt_merge would fold them back into
# one grid whose nets cross the die. Their registers are marked keep.
hierarchy -top fhs_top
proc
setattr -set keep 1 slot_grid/t:$dff slot_grid/t:$sdff slot_grid/t:$adff

# Registers marked local_copy repeat one signal beside its users (the core
# reset copies, each RGMII transmitter's reset flops), so they are kept too.
setattr -set keep 1 */a:local_copy %ci1 */t:$dff */t:$adff %u %i

# ---- Synthesize ------------------------------------------------------------

# Compares against constants go to LUTs rather than carry chains, which
# takes about 1,200 TRELLIS_COMB off the slice. Odd-width adders with a
# constant carry-in are mapped first by flow/carry_map.v.
synth_ecp5 -top fhs_top -nowidelut -cmp2softlogic -run begin:map_gates
techmap -map flow/carry_map.v
synth_ecp5 -top fhs_top -nowidelut -cmp2softlogic -run map_gates: -json build/synth/fhs_top_yosys.json

# nextpnr packs a feed-out CCU2C behind every connected last carry output,
# although most drive nothing, and a feed-in in front of every constant
# carry-in, although the chains of carry_map.v ignore theirs.
# scripts/trim_carry.py unhooks both kinds of pin from this netlist.

# ---- Report ----------------------------------------------------------------

tee -o build/synth/utilization.txt stat
