CHECKS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_SCRIPTS)/..)
CHECKS_WORK := $(CHECKS_PROJECT)/build/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases

# the placed database unless another is given, e.g. the final one
SCAN_SHIFT_ODB ?= $(PLACED_ODB)

scan-shift scan-shift-bad: $(if $(filter $(PLACED_ODB),$(SCAN_SHIFT_ODB)),place)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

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
