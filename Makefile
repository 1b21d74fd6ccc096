SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/binner.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk

.PHONY: ci bench mutants early check-floorplan check-floorplan-bad signoff own-checks macro-views eco-compare eco-table-bad

MACRO_VIEWS := $(addprefix build/macros/,fakeram7_256x32.lib fakeram_256x64.lib)

# the flow and the longest check on its database first, for make -j
ci: place scan-shift bench-ci four-state four-state-bad early check-floorplan check-floorplan-bad scan-shift-bad eco-table-bad workload-tiles-bad

macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p build/macros
	python3 scripts/macro_power_view.py $< $@

bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# signoff beside the flow takes the cores that the flow leaves
SIGNOFF_CI_CORES = $(shell echo $$(( $$(nproc) > $(NUM_CORES) ? $$(nproc) - $(NUM_CORES) : 1 )))

bench-ci: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CI_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

early: place macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# Both revisions, each signed off and then held to the project's own checks
# on its final database. Every check runs, and the target fails at the end
# if any of them failed.
signoff: fix macro-views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/binner || failed="$$failed binner"; \
	$(MAKE) --no-print-directory own-checks LEVEL=binner || failed="$$failed binner-own"; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	signoff run signoff/binner_eco.toml --out $(SIGNOFF_OUT)/binner_eco || failed="$$failed binner_eco"; \
	$(MAKE) --no-print-directory own-checks LEVEL=binner_eco || failed="$$failed binner_eco-own"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions signed off, own checks passed"

# The project's own checks on one revision's final database: scan shift
# through every chain, the four-state reset check, the clock report on the
# sign-off run's parasitics, the hold-buffer and SLVT budgets and the
# floorplan check; for the base also global route's overflow, and for the
# ECO revision its frozen macros and supply wiring. Each log goes to build/checks/LEVEL.
LEVEL ?= binner
LEVEL_ODB = $(if $(filter binner_eco,$(LEVEL)),$(ECO_RESULTS),$(FIX_RESULTS))/6_final.odb
LEVEL_SDC = $(if $(filter binner_eco,$(LEVEL)),constraints/eco/flow.sdc,constraints/flow.sdc)
LEVEL_HOLD_BUFFERS = $(if $(filter binner_eco,$(LEVEL)),10,8)
LEVEL_LOGS = build/checks/$(LEVEL)
own_check = $(MAKE) --no-print-directory $(1) > $(LEVEL_LOGS)/$(firstword $(1)).log 2>&1 \
  && echo "own check $(firstword $(1)): PASS" || { echo "own check $(firstword $(1)): FAIL, see $(LEVEL_LOGS)/$(firstword $(1)).log"; failed=1; }

own-checks:
	@test -f $(LEVEL_ODB) || { echo "error: no $(LEVEL_ODB)"; exit 1; }
	@rm -rf $(LEVEL_LOGS) && mkdir -p $(LEVEL_LOGS)
	@failed=0; \
	$(call own_check,scan-shift SCAN_SHIFT_ODB=$(LEVEL_ODB)); \
	$(call own_check,four-state); \
	$(call own_check,clock-report STAGE_ODB=$(LEVEL_ODB) CLOCK_REPORT_SDC=$(abspath $(LEVEL_SDC)) CLOCK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/$(LEVEL))); \
	$(call own_check,hold-buffers STAGE_ODB=$(LEVEL_ODB) HOLD_BUFFER_LIMIT=$(LEVEL_HOLD_BUFFERS)); \
	$(call own_check,vt-share STAGE_ODB=$(LEVEL_ODB)); \
	$(call own_check,check-floorplan FLOORPLAN_CHECK_ODB=$(LEVEL_ODB)); \
	$(if $(filter binner_eco,$(LEVEL)),$(call own_check,eco-frozen);,$(call own_check,grt-overflow);) \
	exit $$failed

# The ECO revision's before-and-after table (setup, hold at 10 ps, slew
# against 75 ps, hold-buffer share), after `make signoff` has run both
# revisions and their own checks. Written to build/checks/eco_compare.rst.
eco-compare:
	@mkdir -p build/checks
	@for level in binner binner_eco; do \
	  test -f build/checks/$$level/hold-buffers.log || { echo "error: no own checks of $$level, run make signoff"; exit 1; }; \
	  $(MAKE) --no-print-directory eco-headroom LEVEL=$$level > build/checks/$$level-headroom.log || exit 1; \
	done
	python3 scripts/eco_table.py build/checks/binner-headroom.log build/checks/binner_eco-headroom.log \
	  build/checks/binner/hold-buffers.log build/checks/binner_eco/hold-buffers.log > build/checks/eco_compare.rst
	@cat build/checks/eco_compare.rst

# The table's script fails on a headroom log that lacks a figure.
eco-table-bad:
	@mkdir -p build/checks
	@! python3 scripts/eco_table.py tests/cases/eco_headroom_bad.log tests/cases/eco_headroom_bad.log \
	  tests/cases/hold_buffers_good.log tests/cases/hold_buffers_good.log > build/checks/eco_table_bad.log 2>&1
	@grep -q "no hold figure for shift at fast" build/checks/eco_table_bad.log
	@echo "eco-table-bad: the headroom log without a figure was rejected"
