# The ECO revision binner_eco: eco/eco.tcl on a copy of the base's signed-off
# database (variant base_fix), with the base sign-off run's extracted wires,
# written as variant base_fix_eco and finished by the flow's own report and
# GDS steps. The base's database and scripts are read, never changed.
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_VARIANT = $(FIX_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/binner/$(ECO_VARIANT)
ECO_STAMP = $(FLOW_STAMPS)/eco
ECO_START_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/binner
# signoff's extraction of the start database for each corner (on this kit one
# set of RC rules serves both, and signoff notes it)
ECO_SPEF_SLOW = $(ECO_START_SIGNOFF)/parasitics/SS.spef
ECO_SPEF_FAST = $(ECO_START_SIGNOFF)/parasitics/FF.spef
ECO_SPEF = $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
ECO_SDC = $(PROJECT_DIR)/constraints/eco/flow.sdc
ECO_SDC_FILES = $(ECO_SDC) $(PROJECT_DIR)/constraints/eco/revision.sdc $(CONSTRAINTS)

# targets of the repairs, with margin below the revision's limits (ps)
ECO_SLEW_TARGET ?= 70
# The hold target leaves room for the route: at 3 ps the routed wires of the
# revision made at commit 1a120cd took up to 3.6 ps and left two endpoints
# below zero at FF; at 6 ps none was left.
ECO_HOLD_TARGET ?= 6
ECO_SETUP_FLOOR ?= 10
ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFER_DELAY ?= 25
# routing attempts, and the last pass of each (passes count from 0). An
# attempt whose violations name no held net (they lie between the router's own
# nets, or against the supply straps) is followed by one that runs to
# ECO_ROUTER_LONG_ITERATION, as do the attempts after it. In the clean run at
# commit c714b61 the third attempt ended on one violation against a VSS strap
# that passes 3 to 5 had kept; with 30 passes the fourth moved it onto a held
# net, which the fifth then routes.
ECO_ROUTER_ATTEMPTS ?= 6
ECO_ROUTER_END_ITERATION ?= 5
ECO_ROUTER_LONG_ITERATION ?= 30
# slew after the route, mended by flavour swaps (eco/polish.tcl)
ECO_POLISH_SLEW ?= 72
# route rounds for the routed nets that the router's checker finds closer to
# held wiring corner to corner than the rules allow (eco/corners.tcl), and
# the checker's grid (um)
ECO_CORNER_ROUNDS ?= 8
ECO_CHECK_GCELL ?= 1.87
# overlap of the two wire ends that a corner patch makes (um)
ECO_PATCH_OVERLAP ?= 0.01
ECO_SETTINGS = $(ECO_SLEW_TARGET) $(ECO_HOLD_TARGET) $(ECO_SETUP_FLOOR) $(ECO_SLEW_BUFFER) $(ECO_HOLD_BUFFER) $(ECO_HOLD_BUFFER_DELAY) $(ECO_ROUTER_ATTEMPTS) $(ECO_ROUTER_END_ITERATION) $(ECO_ROUTER_LONG_ITERATION) $(ECO_POLISH_SLEW) $(ECO_CORNER_ROUNDS) $(ECO_CHECK_GCELL) $(ECO_PATCH_OVERLAP)

ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
# The parasitics count without their *DATE line, which each sign-off run of
# the base writes anew: a second run on the same database changes nothing else.
eco_hash = { cat $(addprefix $(ECO_DIR)/,eco.tcl sizing.tcl special.py route.tcl finish.tcl polish.tcl corners.tcl corner_patch.py) $(FLOW_DIR)/repeater.tcl $(ECO_SDC_FILES) && \
  sed '/^\*DATE /d' $(ECO_SPEF) && cat $(FLOW_STAMPS)/fix && \
  echo "$(FLOW_SETTINGS) $(ECO_SETTINGS)"; } | sha256sum | cut -d' ' -f1

.PHONY: eco eco-frozen eco-frozen-bad

# The sign-off run must have read the start database as it is now, or its
# extracted wires belong to another layout.
ECO_START = $(FIX_RESULTS)/6_final.odb
eco_spef_check = python3 -c 'import hashlib, json, sys; \
  read = json.load(open(sys.argv[1]))["inputs"]; \
  start = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  sys.exit(0 if start in read.values() else 1)' $(ECO_START_SIGNOFF)/report.json $(ECO_START)

# The edits (eco/eco.tcl), then a route of the rewired nets alone with every
# other net's wiring held as special wiring (eco/special.py, eco/route.tcl),
# then fill, supply connections and checks (eco/finish.tcl), flavour swaps
# for the slew that the route left (eco/polish.tcl), route rounds for the
# routed nets that meet held wiring corner to corner, with the held nets
# that they meet (eco/corners.tcl), patches that carry one wire end past the
# other at each corner-spacing violation that the rounds leave
# (eco/corner_patch.py), and the flow's own report and GDS steps.
eco_step = $(ORFS_ECO) run RUN_SCRIPT=$(ECO_DIR)/$(1).tcl RUN_LOG_NAME_STEM=7_eco_$(1) $(2)

# One route round on the database $(1).odb (with its DEF), whose nets
# without wires are listed in $(2): every other net is held as special
# wiring, the router routes the rest, and held nets that a violation names
# are routed in the next attempt, or, where they name none, the next attempt
# runs more passes; the held nets then get their own wiring back, in
# $(3).odb.
eco_route_round = cp $(ECO_RESULTS)/$(2) $(ECO_RESULTS)/$(1)_router_nets.txt && \
  passes=$(ECO_ROUTER_END_ITERATION); \
  for attempt in $$(seq $(ECO_ROUTER_ATTEMPTS)); do \
    rm -f $(ECO_RESULTS)/7_eco_routed.odb $(ECO_RESULTS)/7_eco_route_held.txt; \
    openroad -python -exit $(ECO_DIR)/special.py hold $(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/7_eco_held.odb \
      --routed $(ECO_RESULTS)/$(1)_router_nets.txt --def $(ECO_RESULTS)/$(1).def || exit 1; \
    $(call eco_step,route,ECO_HELD=$(ECO_RESULTS)/7_eco_held.odb ECO_ROUTED=$(ECO_RESULTS)/7_eco_routed.odb \
      ECO_ROUTE_HELD=$(ECO_RESULTS)/7_eco_route_held.txt ECO_ROUTER_END_ITERATION=$$passes) && break; \
    test -f $(ECO_RESULTS)/7_eco_route_held.txt || exit 1; \
    if [ -s $(ECO_RESULTS)/7_eco_route_held.txt ]; then \
      echo "eco: attempt $$attempt left violations, the held nets that they name are routed in the next"; \
      cat $(ECO_RESULTS)/7_eco_route_held.txt >> $(ECO_RESULTS)/$(1)_router_nets.txt; \
    elif [ $$passes -lt $(ECO_ROUTER_LONG_ITERATION) ]; then \
      echo "eco: attempt $$attempt left violations that name no held net, the next runs to pass $(ECO_ROUTER_LONG_ITERATION)"; \
      passes=$(ECO_ROUTER_LONG_ITERATION); \
    else \
      exit 1; \
    fi; \
  done && \
  test -f $(ECO_RESULTS)/7_eco_routed.odb && \
  openroad -python -exit $(ECO_DIR)/special.py release $(ECO_RESULTS)/7_eco_routed.odb $(ECO_RESULTS)/$(3).odb \
    --wired $(ECO_RESULTS)/$(1).odb

# Flavour swaps on the filled database $(1).odb; with $(2) = 1, drivers that
# no flavour mends are widened, and the database to route again is written
# as $(3).odb, with its DEF and its nets without wires in $(3)_nets.txt
# (empty if none was widened). The last database is 6_1_fill.odb.
eco_polish = rm -f $(ECO_RESULTS)/$(3)_nets.txt && \
  $(call eco_step,polish,ECO_FILLED=$(ECO_RESULTS)/$(1).odb ECO_FILLED_SPEF=$(ECO_RESULTS)/7_eco.spef \
    ECO_SDC=$(ECO_SDC) ECO_POLISH_SLEW=$(ECO_POLISH_SLEW) ECO_POLISH_WIDEN=$(2) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
    ECO_POLISH_EDIT=$(ECO_RESULTS)/$(3).odb ECO_POLISH_EDIT_DEF=$(ECO_RESULTS)/$(3).def ECO_POLISH_NETS=$(ECO_RESULTS)/$(3)_nets.txt) && \
  test -f $(ECO_RESULTS)/$(3)_nets.txt

# One patch pass on the corners that the last check $$last found: the
# patches go on 6_1_fill.odb as 7_eco_patch$(1).odb, the whole die is checked
# again, and the judge writes each corner's next choice. $(2) are the
# choices of the pass before, $(3) is --retry where a rejected patch on the
# routed net is tried on the other net next.
eco_patch_pass = openroad -python -exit $(ECO_DIR)/corner_patch.py apply $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/7_eco_patch$(1).odb \
    --report $(ECO_RESULTS)/$$last.odb.drc.rpt --def $(ECO_RESULTS)/$$last.def --routed $(ECO_RESULTS)/7_eco_router_all.txt \
    --overlap $(ECO_PATCH_OVERLAP) --plan $(ECO_RESULTS)/7_eco_patch$(1).plan $(2) && \
  $(call eco_step,corners,ECO_CORNERS_DB=$(ECO_RESULTS)/7_eco_patch$(1).odb ECO_CORNERS_ROUTED=$(ECO_RESULTS)/7_eco_router_all.txt \
    ECO_CHECK_GCELL=$(ECO_CHECK_GCELL) ECO_CORNERS_NETS=$(ECO_RESULTS)/7_eco_patch$(1)_nets.txt \
    ECO_CORNERS_OUT=$(ECO_RESULTS)/7_eco_patch$(1)_check.odb ECO_CORNERS_DEF=$(ECO_RESULTS)/7_eco_patch$(1)_check.def) && \
  openroad -python -exit $(ECO_DIR)/corner_patch.py judge --before $(ECO_RESULTS)/$$last.odb.drc.rpt \
    --after $(ECO_RESULTS)/7_eco_patch$(1)_check.odb.drc.rpt --plan $(ECO_RESULTS)/7_eco_patch$(1).plan $(3) \
    --output $(ECO_RESULTS)/7_eco_patch$(1).next

eco: fix
	@for spef in $(ECO_SPEF); do test -f $$spef || { echo "error: no $$spef, run the base's sign-off first"; exit 1; }; done
	@$(eco_spef_check) || { echo "error: $(ECO_START_SIGNOFF) did not read $(ECO_START), run the base's sign-off again"; exit 1; }
	@hash=$$($(eco_hash)); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco: inputs unchanged, 6_final.gds kept"; \
	else \
	  rm -rf $(ECO_STAMP) $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(addprefix $(FIX_RESULTS)/,1_2_yosys.v 5_route.sdc 6_1_fill.sdc) $(ECO_RESULTS)/ && \
	  $(call eco_step,eco,ECO_START=$(ECO_START) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) ECO_SDC=$(ECO_SDC) \
	    ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	    ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_BUFFER_DELAY=$(ECO_HOLD_BUFFER_DELAY) \
	    ECO_REPEATER=$(FLOW_DIR)/repeater.tcl ECO_EDIT=$(ECO_RESULTS)/7_eco_edit.odb \
	    ECO_EDIT_DEF=$(ECO_RESULTS)/7_eco_edit.def ECO_ROUTED_NETS=$(ECO_RESULTS)/7_eco_routed_nets.txt) && \
	  $(call eco_route_round,7_eco_edit,7_eco_routed_nets.txt,7_eco_released) && \
	  $(call eco_step,finish,ECO_RELEASED=$(ECO_RESULTS)/7_eco_released.odb ECO_SDC=$(ECO_SDC) \
	    ECO_SLEW_LIMIT=75 ECO_FILLED=$(ECO_RESULTS)/7_eco_filled.odb) && \
	  $(call eco_polish,7_eco_filled,1,7_eco_polish_edit) && \
	  if [ -s $(ECO_RESULTS)/7_eco_polish_edit_nets.txt ]; then \
	    echo "eco: the drivers that polish widened are routed again" && \
	    $(call eco_route_round,7_eco_polish_edit,7_eco_polish_edit_nets.txt,7_eco_polish_released) && \
	    $(call eco_step,finish,ECO_RELEASED=$(ECO_RESULTS)/7_eco_polish_released.odb ECO_SDC=$(ECO_SDC) \
	      ECO_SLEW_LIMIT=75 ECO_FILLED=$(ECO_RESULTS)/7_eco_polish_filled.odb) && \
	    $(call eco_polish,7_eco_polish_filled,0,7_eco_polish_last); \
	  fi && \
	  for round in $$(seq $$(($(ECO_CORNER_ROUNDS) + 1))); do \
	    cat $(ECO_RESULTS)/*_router_nets.txt | sort -u > $(ECO_RESULTS)/7_eco_router_all.txt && \
	    $(call eco_step,corners,ECO_CORNERS_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_CORNERS_ROUTED=$(ECO_RESULTS)/7_eco_router_all.txt \
	      ECO_CHECK_GCELL=$(ECO_CHECK_GCELL) ECO_CORNERS_NETS=$(ECO_RESULTS)/7_eco_corners$${round}_nets.txt \
	      ECO_CORNERS_OUT=$(ECO_RESULTS)/7_eco_corners$${round}.odb ECO_CORNERS_DEF=$(ECO_RESULTS)/7_eco_corners$${round}.def) || exit 1; \
	    test -s $(ECO_RESULTS)/7_eco_corners$${round}_nets.txt || break; \
	    if [ $$round -gt $(ECO_CORNER_ROUNDS) ]; then echo "eco: corner-spacing violations are left after $(ECO_CORNER_ROUNDS) rounds"; break; fi; \
	    echo "eco: corner round $$round routes the nets of the corner-spacing violations again"; \
	    $(call eco_route_round,7_eco_corners$${round},7_eco_corners$${round}_nets.txt,7_eco_corners$${round}_released) && \
	    $(call eco_step,finish,ECO_RELEASED=$(ECO_RESULTS)/7_eco_corners$${round}_released.odb ECO_SDC=$(ECO_SDC) \
	      ECO_SLEW_LIMIT=75 ECO_FILLED=$(ECO_RESULTS)/7_eco_corners$${round}_filled.odb) && \
	    $(call eco_polish,7_eco_corners$${round}_filled,0,7_eco_corners$${round}_last) || exit 1; \
	  done && \
	  last=7_eco_corners$$round && \
	  if [ -s $(ECO_RESULTS)/$${last}_nets.txt ]; then \
	    echo "eco: corner patches on the corner-spacing violations that the rounds left" && \
	    $(call eco_patch_pass,1,,--retry) && \
	    $(call eco_patch_pass,2,--choices $(ECO_RESULTS)/7_eco_patch1.next,) && \
	    $(call eco_patch_pass,3,--choices $(ECO_RESULTS)/7_eco_patch2.next,) && \
	    cp $(ECO_RESULTS)/7_eco_patch3.odb $(ECO_RESULTS)/6_1_fill.odb || exit 1; \
	  fi && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  $(ORFS_ECO) do-6_final.sdc do-6_report do-gds && \
	  if [ "$$($(eco_hash))" = "$$hash" ]; then echo $$hash > $(ECO_STAMP); fi; \
	fi

# Macros and the supply wiring below M8, which [frozen] in signoff/binner_eco.toml
# cannot name without also freezing the ECO's own cells and wires.
eco-frozen:
	openroad -python -exit $(PROJECT_DIR)/scripts/eco_frozen.py $(ECO_START) $(ECO_RESULTS)/6_final.odb

eco-frozen-bad:
	@mkdir -p $(FLOW_WORK)/eco_frozen_bad
	openroad -python -exit $(PROJECT_DIR)/tests/cases/eco_frozen_bad.py $(FIX_RESULTS)/6_final.odb $(FLOW_WORK)/eco_frozen_bad/moved.odb
	@! openroad -python -exit $(PROJECT_DIR)/scripts/eco_frozen.py $(FIX_RESULTS)/6_final.odb \
	  $(FLOW_WORK)/eco_frozen_bad/moved.odb > $(FLOW_WORK)/eco_frozen_bad/eco_frozen.log 2>&1
	@grep -q "FAIL macros: u_setup_store.u_sram_0_1.u_macro moved" $(FLOW_WORK)/eco_frozen_bad/eco_frozen.log
	@grep -q "FAIL supply wiring: VDD" $(FLOW_WORK)/eco_frozen_bad/eco_frozen.log
	@echo "eco-frozen-bad: the moved macro and the cut strap were rejected"
