SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/binner.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks.mk

.PHONY: ci bench mutants early check-floorplan check-floorplan-bad signoff macro-views

MACRO_VIEWS := $(addprefix build/macros/,fakeram7_256x32.lib fakeram_256x64.lib)

ci: bench-ci four-state four-state-bad place early check-floorplan check-floorplan-bad scan-shift scan-shift-bad

macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p build/macros
	python3 scripts/macro_power_view.py $< $@

bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-ci: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

early: place macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

signoff: fix macro-views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/binner
