# ----------------------------------------------------------------------------
# Makefile  Register port unit simulation, lint and out-of-context run
# ----------------------------------------------------------------------------

ROOT  ?= ../../..
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/regs
SEED  ?= 1

SOURCES = $(RTL)/spi_port.v $(RTL)/reg_bridge.v $(RTL)/regfile.v $(RTL)/stats.v \
          $(ROOT)/flow/ooc/ooc_regs.v

.PHONY: sim everycycle everycycle-bytes-over lint ooc

$(BUILD)/tb_regs.vvp: tb_regs.v $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -o $@ tb_regs.v $(SOURCES)

sim: $(BUILD)/tb_regs.vvp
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

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -I$(RTL) --top-module ooc_regs $(SOURCES)

ooc:
	BUILD=$(BUILD)/ooc $(ROOT)/flow/ooc/run.sh regs $(SEED)
