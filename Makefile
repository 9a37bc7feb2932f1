# ----------------------------------------------------------------------------
# Makefile  Build, test and release flow of the slice
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
PYTHON    ?= python3
BUILD     := build
# Committed seed and release seeds, the shortest placements of seeds 1 to 8 (runs/r22-carry-feed-ins)
SEED      ?= 1
SEEDS     ?= 1 2 4 7 8
OOC_SEED  ?= 1
NEXTPNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8
export TMPDIR ?= /tmp

RTL       := $(sort $(wildcard rtl/*.v)) rtl/fhs_defs.vh
PRIMS     := $(sort $(wildcard sim/prims/*.v))
LPF       := constraints/fhs.lpf

CI_CASES  := smoke load90 late dr2 dr5 dr6 dr10 case2 resets3 dr3 registers readback framing ramerrors phases remap \
             pllstatus pllphy ethbasic ethptp ethdrift ethrate ethram ethaddr domains ethshort ethcut
FULL_CASES := resets load90full ethload resets20 ethcutsat remapfull
UNITS     := clocks ethbuf fwd link_rx link_tx mac out_port phy reasm router xbar

.PHONY: test pins model-test flow-test mutants-test mutants lint sim sim-full units cov xcheck netlist ooc synth copies depth pack syncs pnr bit timing crossings seeds release area clean

# ---- Continuous integration ------------------------------------------------

# make test runs its stages side by side, each in a make of its own whose
# output goes to build/ci/STAGE.log. Stage makes get the caller's flags without
# the job server, so Verilator's make -j and the flow tests' make -n see what
# they see in a serial run.
STAGE_FLAGS := $(MAKEFLAGS)
ifeq ($(MAKECMDGOALS),test)
MAKEFLAGS   += --jobs --keep-going
TEST_START  := $(shell date +%s)
endif

TEST_STAGES := $(addprefix stage-,pins model-test flow-test mutants-test lint sim synth copies depth pack syncs mutants)
.PHONY: $(TEST_STAGES)

test: $(TEST_STAGES)
	@echo "test: $(words $^) stages passed in $$(( $$(date +%s) - $(TEST_START) )) s"

# Netlist stages
stage-copies stage-depth stage-pack: stage-synth
stage-syncs: stage-pack

# Synthesis is the longest single-threaded stage, so the simulation stages
# yield the cores to it and to the flow tests, whose limits are in wall time
stage-sim stage-mutants: NICE := nice -n 10

# A stage make takes synth and pack as made (-o), so the netlist is written
# once, by its own stage, while the stages after it read it
$(TEST_STAGES): stage-%:
	@mkdir -p $(BUILD)/ci; echo "$*: started, log in $(BUILD)/ci/$*.log"; start=$$(date +%s); \
	MAKEFLAGS='$(STAGE_FLAGS)' $(NICE) $(MAKE) $(addprefix -o ,$(filter-out $*,synth pack)) $* > $(BUILD)/ci/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then echo "$*: passed in $$seconds s"; exit 0; fi; \
	echo "$*: FAILED (exit $$status) in $$seconds s, last lines of $(BUILD)/ci/$*.log:"; \
	tail -n 40 $(BUILD)/ci/$*.log | sed 's/^/    /'; exit $$status

# Each pytest stage keeps its own cache, because the stages run at once
PYTEST = $(PYTHON) -m pytest -q -o cache_dir=$(abspath $(BUILD))/pytest/$@

pins:
	$(PYTEST) tests/pins

flow-test:
	$(PYTEST) tests/flow

mutants-test:
	$(PYTEST) tests/mutants

# Each row builds its own simulation model with every core, then simulates on
# one, so five rows at once keep the cores busy while the longest case runs
MUTANT_JOBS ?= 5

mutants:
	$(PYTHON) scripts/mutants.py run --table tests/mutants/table.tsv --jobs $(MUTANT_JOBS) --build $(BUILD)/mutants

model-test:
	PYTHONPATH=tests/model $(PYTEST) tests/model/tests

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    --timing --timescale 1ps/1ps -Irtl --top-module fhs_top tb/lint.vlt $(filter %.v,$(RTL)) $(PRIMS)

# ---- Simulation ------------------------------------------------------------

sim:
	tb/run_cases.sh 8 $(CI_CASES)

# Cases run once more with a random divider start
COV_RANDOM := smoke resets3 domains

cov:
	tb/coverage.sh 90 $(CI_CASES) --random-start $(COV_RANDOM)

netlist: synth
	tb/netlist.sh

xcheck:
	tb/xcheck.sh smoke 450000

sim-full:
	TB_BUILD=$(BUILD)/tb-full tb/run_cases.sh 8 $(CI_CASES) $(FULL_CASES)

# Unit testbenches, each in its own build folder
units:
	status=0; for unit in $(UNITS); do \
	    echo "unit $$unit"; BUILD=$(CURDIR)/$(BUILD)/units/$$unit sh tb/unit/$$unit/run.sh > $(BUILD)/units-$$unit.out 2>&1 || \
	    { echo "unit $$unit FAILED, see $(BUILD)/units-$$unit.out"; status=1; }; done; \
	$(MAKE) -C tb/unit/regs sim everycycle everycycle-bytes-over counters-host-clears-dropped counter-resets-window-12 \
	    swap swap-cancel-ignored remap-counts remap-counts-no-backlog BUILD=$(CURDIR)/$(BUILD)/units/regs \
	    > $(BUILD)/units-regs.out 2>&1 || { echo "unit regs FAILED, see $(BUILD)/units-regs.out"; status=1; }; \
	BUILD=$(CURDIR)/$(BUILD)/units/clocks sh tb/unit/clocks/sweeps.sh tb_insertion_sweep tb_insertion_jitter > $(BUILD)/units-sweeps.out 2>&1 || \
	    { echo "clock sweeps FAILED, see $(BUILD)/units-sweeps.out"; status=1; }; \
	BUILD=$(CURDIR)/$(BUILD)/units/clocks sh tb/unit/clocks/detector.sh detector_clean detector_one_break detector_run_ends \
	    detector_status_k detector_lost_edges sides_middle sides_upper_end sides_lower_end > $(BUILD)/units-detector.out 2>&1 || \
	    { echo "detector cases FAILED, see $(BUILD)/units-detector.out"; status=1; }; \
	PLANT=$(CURDIR)/$(BUILD)/units/plant_checks sh tb/unit/plant_checks.sh > $(BUILD)/units-plant_checks.out 2>&1 || \
	    { echo "planted check violations FAILED, see $(BUILD)/units-plant_checks.out"; status=1; }; exit $$status

# ---- Out-of-context timing, a third above each clock -------------------------

ooc:
	printf '%s\n' link_rx link_tx router out_port regs timebase bringup frame_buf_async frame_buf_sync ptp_fix rgmii_rx rgmii_tx eth_fwd reasm eth_tx_arb | xargs -P 8 -I{} flow/ooc/run.sh {} $(OOC_SEED)

# ---- Implementation --------------------------------------------------------

synth:
	@mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/cached.py $(BUILD)/synth/stamp --in $(RTL) flow/synth.ys flow/carry_map.v scripts/trim_carry.py \
	    --out $(BUILD)/synth/fhs_top.json -- sh -c \
	    "yosys -q -l $(BUILD)/synth/yosys.log flow/synth.ys && \
	     $(PYTHON) scripts/trim_carry.py $(BUILD)/synth/fhs_top_yosys.json $(BUILD)/synth/fhs_top.json"

# Reset copies that synthesis merged back into one flip-flop
copies: synth
	$(PYTHON) scripts/check_copies.py $(BUILD)/synth/fhs_top.json

# LUT levels into each side's sclk_mid flop and run update flops
depth: synth
	$(PYTHON) tb/unit/clocks/tb_lock_depth.py $(BUILD)/synth/fhs_top.json

pack: synth
	$(NEXTPNR) --json $(BUILD)/synth/fhs_top.json --lpf $(LPF) --pack-only \
	    --write $(BUILD)/synth/packed.json --log $(BUILD)/synth/pack.log

# Logic in front of every synchronizer and crossing endpoint of the packed netlist
syncs: pack
	$(PYTHON) scripts/check_syncs.py $(BUILD)/synth/packed.json > $(BUILD)/synth/syncs.txt; status=$$?; \
	cat $(BUILD)/synth/syncs.txt; exit $$status

# Hierarchical synthesis, every unit counted apart
area:
	@mkdir -p $(BUILD)/area && rm -f $(BUILD)/area/utilization.txt $(BUILD)/area/table.txt
	sed -e 's/synth_ecp5 -top/synth_ecp5 -noflatten -top/' -e 's#build/synth/#$(BUILD)/area/#g' flow/synth.ys > $(BUILD)/area/synth.ys
	yosys -q -l $(BUILD)/area/yosys.log $(BUILD)/area/synth.ys
	$(PYTHON) scripts/area_table.py $(BUILD)/area/utilization.txt > $(BUILD)/area/table.txt; status=$$?; cat $(BUILD)/area/table.txt; exit $$status

# nextpnr exits with an error when a clock misses, but its routed outputs are
# complete, so the stage counts as done when the configuration is written and
# the clock check (timing) reports the miss. Otherwise a later check of that
# seed would route it again.
pnr: synth
	@mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(PYTHON) scripts/cached.py $(BUILD)/pnr/seed$(SEED)/stamp \
	    --in $(BUILD)/synth/fhs_top.json $(LPF) flow/floorplan.py \
	    --out $(BUILD)/pnr/seed$(SEED)/fhs_top.config $(BUILD)/pnr/seed$(SEED)/routed.json \
	          $(BUILD)/pnr/seed$(SEED)/routed.sdf $(BUILD)/pnr/seed$(SEED)/report.json -- \
	    sh -c "rm -f $(BUILD)/pnr/seed$(SEED)/fhs_top.config; \
	    $(NEXTPNR) --json $(BUILD)/synth/fhs_top.json --lpf $(LPF) --placer static --seed $(SEED) \
	    --pre-place flow/floorplan.py --router router1 --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --textcfg $(BUILD)/pnr/seed$(SEED)/fhs_top.config --report $(BUILD)/pnr/seed$(SEED)/report.json \
	    --detailed-timing-report --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf \
	    --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log; test -s $(BUILD)/pnr/seed$(SEED)/fhs_top.config"

# The USERCODE is the first seven hex digits of the commit followed by 0, or
# by 1 when the working tree differs from the commit (untracked files
# included), so a bitstream names the source it was built from.
bit: pnr
	commit=$$(git rev-parse --verify HEAD) && changes=$$(git status --porcelain) && \
	usercode=0x$${commit:0:7}$$([ -z "$$changes" ] && echo 0 || echo 1) && \
	echo "USERCODE $$usercode" && \
	ecppack --compress --usercode $$((usercode)) $(BUILD)/pnr/seed$(SEED)/fhs_top.config $(BUILD)/pnr/seed$(SEED)/fhs_top.bit

timing: pnr
	$(PYTHON) scripts/check_timing.py $(BUILD)/pnr/seed$(SEED)/nextpnr.log

# Every crossing endpoint of a routed seed against the clock plan's table
CHECK_CROSSINGS = $(PYTHON) scripts/check_crossings.py $(BUILD)/pnr/seed$(1)/routed.json \
    $(BUILD)/pnr/seed$(1)/routed.sdf $(BUILD)/pnr/seed$(1)/report.json > $(BUILD)/pnr/seed$(1)/crossings.txt

crossings: pnr
	$(call CHECK_CROSSINGS,$(SEED)); status=$$?; cat $(BUILD)/pnr/seed$(SEED)/crossings.txt; exit $$status

# The committed seed is 4, which placed the release 1.1 netlist with the
# least wire and the lowest mean wire demand of seeds 1 to 8
# (runs/r20-routing-load).
# The release runs five seeds side by side and reports the clocks and
# crossings of each finished one.
seeds: synth
	for seed in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$seed > $(BUILD)/pnr-seed$$seed.out 2>&1 & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed:"; grep -E "Max frequency|ERROR" $(BUILD)/pnr/seed$$seed/nextpnr.log | tail -7; \
	    if [ -s $(BUILD)/pnr/seed$$seed/fhs_top.config ]; then \
	        $(call CHECK_CROSSINGS,$$seed); echo "crossings: exit $$?, $$(tail -1 $(BUILD)/pnr/seed$$seed/crossings.txt)"; \
	    else echo "crossings: not run, the seed did not finish"; fi; done

# ---- Full-size release runs ------------------------------------------------

# 3 h is 1.9 times the slowest healthy seed (5,699 s, r15) and above every seed that finished in r16 (8,841 s)
PNR_LIMIT   ?= 10800
RELEASE_SIM ?= yes

release:
	BUILD=$(BUILD) SEEDS="$(SEEDS)" SEED=$(SEED) PYTHON=$(PYTHON) PNR_LIMIT=$(PNR_LIMIT) RELEASE_SIM=$(RELEASE_SIM) \
	    flow/release.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb
