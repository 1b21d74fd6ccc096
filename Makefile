SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/binner.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk

.PHONY: ci bench mutants early check-floorplan check-floorplan-bad signoff

ci: bench-ci place early check-floorplan check-floorplan-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/binner
