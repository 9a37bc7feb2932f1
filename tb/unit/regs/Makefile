# ----------------------------------------------------------------------------
# Makefile  Register port unit simulation, lint and out-of-context run
# ----------------------------------------------------------------------------

ROOT  ?= ../../..
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/regs
SEED  ?= 1

SOURCES = $(RTL)/spi_port.v $(RTL)/reg_bridge.v $(RTL)/regfile.v $(RTL)/stats.v \
          $(ROOT)/flow/ooc/ooc_regs.v

.PHONY: sim everycycle everycycle-bytes-over counters counter-resets counters-host-clears-dropped \
        counter-resets-window-12 swap swap-cancel-ignored remap-counts remap-counts-no-backlog lint ooc

$(BUILD)/tb_regs.vvp: tb_regs.v $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -o $@ tb_regs.v $(SOURCES)

sim: $(BUILD)/tb_regs.vvp counters counter-resets
	vvp -n $(BUILD)/tb_regs.vvp | tee $(BUILD)/tb_regs.log
	grep -q "^PASS tb_regs" $(BUILD)/tb_regs.log

# Every event strobe in every cycle across a core reset, then every counter
# read exactly
everycycle: $(BUILD)/tb_regs.vvp
	vvp -n $(BUILD)/tb_regs.vvp +everycycle | tee $(BUILD)/everycycle.log
	grep -q "^exact check: 1024 counters, 0 mismatches" $(BUILD)/everycycle.log
	grep -q "^PASS tb_regs" $(BUILD)/everycycle.log

# The same run with 2047 bytes added in every cycle, twice the byte counters'
# rate. This target passes only when the exact check finds the four byte
# counters short and nothing else.
everycycle-bytes-over: $(BUILD)/tb_regs.vvp
	vvp -n $(BUILD)/tb_regs.vvp +everycycle_bytes_over | tee $(BUILD)/everycycle-bytes-over.log
	grep -q "^exact check: 1024 counters, 4 mismatches" $(BUILD)/everycycle-bytes-over.log
	for counter in 610 626 642 658; do \
	    grep -q "counter $$counter read .* expected exactly" $(BUILD)/everycycle-bytes-over.log || exit 1; done
	grep -q "^FAIL tb_regs" $(BUILD)/everycycle-bytes-over.log

# ---- Counter block against an exact event count -----------------------------

COUNTER_SEED ?= 1
VERILATOR    := verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique -j 3
COUNTER_RUN  := +cycles=8000000
RESET_RUN    := +cycles=2000000 +reset_gap=1000

$(BUILD)/counters/rtl/stats.v: $(RTL)/stats.v
	mkdir -p $(@D)
	cp $< $@

# Planted blocks, one line of stats.v changed each. The first keeps only the
# scheduled flushes in the clear history, the second ends the zero reads
# after a reset at position 11 of the first revolution, 12 cycles.
$(BUILD)/counters/host_clears_dropped/stats.v: $(RTL)/stats.v
	mkdir -p $(@D)
	sed 's/assign clear_next\[g\] = core_rst || (chosen \&\& !peek_now);/assign clear_next[g] = core_rst || (!host_turn \&\& scheduled_onehot[g]);/' $< > $@
	! cmp -s $< $@

$(BUILD)/counters/window_12/stats.v: $(RTL)/stats.v
	mkdir -p $(@D)
	sed 's/after_reset \&\& !(host_turn \&\& ring\[0\]);/after_reset \&\& !ring[POSITIONS-1];/' $< > $@
	! cmp -s $< $@

$(BUILD)/counters/%/Vtb_counters: tb_counters.v $(BUILD)/counters/%/stats.v
	$(VERILATOR) --top-module tb_counters -Mdir $(@D) tb_counters.v $(@D)/stats.v > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

counters: $(BUILD)/counters/rtl/Vtb_counters
	$< +seed=$(COUNTER_SEED) $(COUNTER_RUN) | tee $(BUILD)/counters.log
	grep -q "^PASS tb_counters" $(BUILD)/counters.log

counter-resets: $(BUILD)/counters/rtl/Vtb_counters
	$< +seed=$(COUNTER_SEED) $(RESET_RUN) | tee $(BUILD)/counter-resets.log
	grep -q "^PASS tb_counters" $(BUILD)/counter-resets.log

# These two pass only when the exact check finds counters off on the planted
# block and the run reaches its end.
counters-host-clears-dropped: $(BUILD)/counters/host_clears_dropped/Vtb_counters
	$< +seed=$(COUNTER_SEED) $(COUNTER_RUN) | tee $(BUILD)/counters-host-clears-dropped.log
	grep -q "^FAIL .*: counter [0-9]* read " $(BUILD)/counters-host-clears-dropped.log
	grep -q "^FAIL tb_counters" $(BUILD)/counters-host-clears-dropped.log

counter-resets-window-12: $(BUILD)/counters/window_12/Vtb_counters
	$< +seed=$(COUNTER_SEED) $(RESET_RUN) | tee $(BUILD)/counter-resets-window-12.log
	grep -q "^FAIL .*: counter [0-9]* read " $(BUILD)/counter-resets-window-12.log
	grep -q "^FAIL tb_counters" $(BUILD)/counter-resets-window-12.log

# ---- Remap counters, several lost starts of one output in one cycle ---------

$(BUILD)/remap/rtl/stats.v: $(RTL)/stats.v
	mkdir -p $(@D)
	cp $< $@

# Planted block that drops the backlog, so only one of the strobes of an
# output in one cycle is counted
$(BUILD)/remap/no_backlog/stats.v: $(RTL)/stats.v
	mkdir -p $(@D)
	sed "s/backlog <= total\[1:0\] - {1'b0, total != 3'd0};/backlog <= 2'd0;/" $< > $@
	! cmp -s $< $@

$(BUILD)/remap/%/Vtb_remap_counts: tb_remap_counts.v $(BUILD)/remap/%/stats.v
	$(VERILATOR) --top-module tb_remap_counts -Mdir $(@D) tb_remap_counts.v $(@D)/stats.v > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

remap-counts: $(BUILD)/remap/rtl/Vtb_remap_counts
	$< | tee $(BUILD)/remap-counts.log
	grep -q "^PASS tb_remap_counts" $(BUILD)/remap-counts.log

remap-counts-no-backlog: $(BUILD)/remap/no_backlog/Vtb_remap_counts
	$< | tee $(BUILD)/remap-counts-no-backlog.log
	grep -q "^FAIL cycle [0-9]*: remap counter" $(BUILD)/remap-counts-no-backlog.log
	grep -q "^FAIL tb_remap_counts" $(BUILD)/remap-counts-no-backlog.log

# ---- Bank swap in the register file alone ----------------------------------

$(BUILD)/swap/rtl/tb_swap.vvp: tb_swap.v $(RTL)/regfile.v
	mkdir -p $(@D)
	iverilog -g2012 -I$(RTL) -o $@ tb_swap.v $(RTL)/regfile.v

swap: $(BUILD)/swap/rtl/tb_swap.vvp
	vvp -n $< | tee $(BUILD)/swap.log
	grep -q "^PASS tb_swap" $(BUILD)/swap.log

# Planted register file whose timed swap ignores a cancel in the cycle it
# is taken. The target passes only when tb_swap fails on the cancel at T.
$(BUILD)/swap/cancel_ignored/regfile.v: $(RTL)/regfile.v
	mkdir -p $(@D)
	sed 's/!swap_offset\[31\] \&\& !swap_cancel;/!swap_offset[31];/' $< > $@
	! cmp -s $< $@

$(BUILD)/swap/cancel_ignored/tb_swap.vvp: tb_swap.v $(BUILD)/swap/cancel_ignored/regfile.v
	iverilog -g2012 -I$(RTL) -o $@ tb_swap.v $(@D)/regfile.v

swap-cancel-ignored: $(BUILD)/swap/cancel_ignored/tb_swap.vvp
	vvp -n $< | tee $(BUILD)/swap-cancel-ignored.log
	grep -q "^FAIL cycle [0-9]*: cancel at T" $(BUILD)/swap-cancel-ignored.log
	grep -q "^FAIL tb_swap" $(BUILD)/swap-cancel-ignored.log

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -I$(RTL) --top-module ooc_regs $(SOURCES)

ooc:
	BUILD=$(BUILD)/ooc $(ROOT)/flow/ooc/run.sh regs $(SEED)
