CHECKS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_SCRIPTS)/..)
CHECKS_WORK := $(CHECKS_PROJECT)/build/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases

# the placed database unless another is given, e.g. the final one
SCAN_SHIFT_ODB ?= $(PLACED_ODB)

scan-shift scan-shift-bad: $(if $(filter $(PLACED_ODB),$(SCAN_SHIFT_ODB)),place)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad workload-tiles-bad

# scan shift through every chain
scan-shift:
	@mkdir -p $(CHECKS_WORK)/scan_shift
	SCAN_SHIFT_ODB=$(abspath $(SCAN_SHIFT_ODB)) SCAN_SHIFT_NETLIST=$(CHECKS_WORK)/scan_shift/netlist.v \
	  openroad -no_init -no_splash -exit $(CHECKS_SCRIPTS)/scan_shift_sim.tcl
	python3 $(CHECKS_SCRIPTS)/scan_shift_sim.py --netlist $(CHECKS_WORK)/scan_shift/netlist.v \
	  --work $(CHECKS_WORK)/scan_shift

scan-shift-bad:
	@mkdir -p $(CHECKS_WORK)/scan_shift_bad
	SCAN_SHIFT_ODB=$(abspath $(SCAN_SHIFT_ODB)) SCAN_SHIFT_NETLIST=$(CHECKS_WORK)/scan_shift_bad/netlist.v \
	  openroad -no_init -no_splash -exit $(CHECKS_SCRIPTS)/scan_shift_sim.tcl
	sed -f $(CHECKS_CASES)/scan_chain_cut.sed $(CHECKS_WORK)/scan_shift_bad/netlist.v > $(CHECKS_WORK)/scan_shift_bad/cut.v
	@! python3 $(CHECKS_SCRIPTS)/scan_shift_sim.py --netlist $(CHECKS_WORK)/scan_shift_bad/cut.v \
	  --work $(CHECKS_WORK)/scan_shift_bad > $(CHECKS_WORK)/scan_shift_bad/scan_shift.log 2>&1
	@grep -E "scan shift: FAIL, chain [0-7] is cut" $(CHECKS_WORK)/scan_shift_bad/scan_shift.log
	@echo "scan-shift-bad: the cut chain was rejected"

# four-state RTL simulation
four-state:
	python3 $(CHECKS_SCRIPTS)/four_state_sim.py --work $(CHECKS_WORK)/four_state

four-state-bad:
	@rm -rf $(CHECKS_WORK)/four_state_bad
	@mkdir -p $(CHECKS_WORK)/four_state_bad
	cp -r $(CHECKS_PROJECT)/rtl $(CHECKS_WORK)/four_state_bad/rtl
	patch -s -d $(CHECKS_WORK)/four_state_bad/rtl -p1 < $(CHECKS_CASES)/four_state_head_valid_no_reset.patch
	@! python3 $(CHECKS_SCRIPTS)/four_state_sim.py --rtl $(CHECKS_WORK)/four_state_bad/rtl \
	  --work $(CHECKS_WORK)/four_state_bad > $(CHECKS_WORK)/four_state_bad/four_state.log 2>&1
	@grep -E "four-state: FAIL, [0-9]+ unknown samples of control outputs, the first rs_valid" \
	  $(CHECKS_WORK)/four_state_bad/four_state.log
	@echo "four-state-bad: the missing reset was rejected"

# The workload run holds its busiest 32 cycles to the build's fine tiles per
# cycle. A rescan held to half rate in a build of 16 must fail it. The bench is
# built unoptimised, since its one short run needs no speed.
TILES_BAD_WORK := $(CHECKS_WORK)/workload_tiles_bad
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_PROJECT)/design.json'))['files']))")

workload-tiles-bad:
	@rm -rf $(TILES_BAD_WORK)
	@mkdir -p $(TILES_BAD_WORK)
	cp -r $(CHECKS_PROJECT)/rtl $(TILES_BAD_WORK)/rtl
	patch -s -d $(TILES_BAD_WORK)/rtl -p1 < $(CHECKS_CASES)/rescan_half_rate.patch
	cd $(TILES_BAD_WORK) && verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module binner_tb -o bench --Mdir obj --prefix Vbench \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  $(CHECKS_PROJECT)/tb/macros/*.sv $(CHECKS_PROJECT)/tb/cells/*.sv \
	  $(addprefix $(TILES_BAD_WORK)/,$(BENCH_RTL)) $(CHECKS_PROJECT)/tb/binner_tb.sv > build.log 2>&1
	$(MAKE) -s -C $(TILES_BAD_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(TILES_BAD_WORK)/build.log 2>&1
	-cd $(CHECKS_PROJECT) && $(TILES_BAD_WORK)/obj/bench +test=workload +fine_tiles_per_cycle=16 +hclk_phase_ps=890 \
	  +period_ns=1 > $(TILES_BAD_WORK)/workload.log 2>&1
	@! grep -q "BENCH PASS" $(TILES_BAD_WORK)/workload.log
	@grep -E "BENCH FAIL .*: 16 beats in the busiest 32 cycles, where a build of 16 fine tiles per cycle sends 32" \
	  $(TILES_BAD_WORK)/workload.log
	@echo "workload-tiles-bad: the half-rate rescan was rejected"
