# ----------------------------------------------------------------------------
# Makefile  Register port unit simulation, lint and out-of-context run
# ----------------------------------------------------------------------------

ROOT  ?= ../../..
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/regs
SEED  ?= 1

SOURCES = $(RTL)/spi_port.v $(RTL)/reg_bridge.v $(RTL)/regfile.v $(RTL)/stats.v \
          $(ROOT)/flow/ooc/ooc_regs.v

.PHONY: sim overrate lint ooc

$(BUILD)/tb_regs.vvp: tb_regs.v $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -o $@ tb_regs.v $(SOURCES)

sim: $(BUILD)/tb_regs.vvp
	vvp -n $(BUILD)/tb_regs.vvp | tee $(BUILD)/tb_regs.log
	grep -q "^PASS tb_regs" $(BUILD)/tb_regs.log

# Every strobe in every cycle, beyond the contract's rates. This target
# passes only when the counter loss check fails the run.
overrate: $(BUILD)/tb_regs.vvp
	vvp -n $(BUILD)/tb_regs.vvp +overrate | tee $(BUILD)/overrate.log
	grep -q "stats: pending count wrapped" $(BUILD)/overrate.log
	grep -q "^FAIL tb_regs" $(BUILD)/overrate.log

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -I$(RTL) --top-module ooc_regs $(SOURCES)

ooc:
	BUILD=$(BUILD)/ooc $(ROOT)/flow/ooc/run.sh regs $(SEED)
