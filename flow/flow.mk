FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

NUM_CORES ?= 8
FINE_TILES_PER_CYCLE ?= 16
FLOW_VARIANT ?= $(if $(filter 16,$(FINE_TILES_PER_CYCLE)),base,tiles$(FINE_TILES_PER_CYCLE))
VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

FLOW_WORK := $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/binner/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/binner/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/binner/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS unless it comes on the command line.
# DFFHQx4 is barred so that flops map to DFFHQN, which have scan twins.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's make runs serially under make -j too, since ORFS keeps the order
# of its do- goals only in a serial make.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  FINE_TILES_PER_CYCLE=$(FINE_TILES_PER_CYCLE) \
  VERILOG_FILES="$(VERILOG_FILES)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SETTINGS = $(FLOW_VARIANT) $(NUM_CORES) $(FINE_TILES_PER_CYCLE) $(FLOW_DONT_USE) $(notdir $(VERILOG_FILES))
# The flow reads constraints/flow.sdc and the files that it sources; the
# sign-off modes' own files are no input of the flow.
CONSTRAINTS = $(addprefix $(PROJECT_DIR)/constraints/,flow.sdc clocks_func.sdc environment.sdc ports_func.sdc)
FLOW_CONFIG = $(FLOW_DIR)/config.mk $(CONSTRAINTS)
BACKEND_CONFIG = $(FLOW_CONFIG) $(FLOW_DIR)/backend.mk

# Yosys reads only these settings, so the rest of config.mk can change
# without a new netlist.
SYNTH_VARIABLES = VERILOG_FILES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SYNTH_ARGS ABC_AREA \
  ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE CORNER LIB_FILES DONT_USE_CELLS

# A stage runs again only when the hash of its inputs, the settings and the
# previous stage's stamp differs from its own stamp, or its result is gone.
# An input edited during the run leaves no stamp, so the stage runs again.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) ORFS targets, $(5) result,
# $(6) ORFS variables whose values count as inputs, $(7) settings that the
# stage alone gets on the ORFS command line, $(8) a check that must pass
# before the stamp is written
# The project's own folder is cut from the printed variables, so that a stamp
# holds in any checkout of the same content.
stage_hash = { cat $(3) $(if $(2),$(FLOW_STAMPS)/$(2)); echo "$(FLOW_SETTINGS)"; \
  $(if $(6),$(ORFS) $(addprefix print-,$(6)) | sed 's|$(PROJECT_DIR)/||g';) $(if $(7),echo "$(7)";) } | sha256sum | cut -d' ' -f1

define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call stage_hash,$(1),$(2),$(3),$(4),$(5),$(6),$(7))); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && $(ORFS) $(7) $(4) && $(if $(8),$(8) &&) \
	  if [ "$$($(call stage_hash,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))" = "$$hash" ]; then echo $$hash > $(FLOW_STAMPS)/$(1); fi; \
	fi
endef

# An SDC name that matches nothing is only a warning to the timer.
define no_unmatched_names
	@test -f $(1)
	@if grep -E "\[WARNING STA-[0-9]+\] ((port|pin|instance|net|cell|clock|library)[^']*'[^']*'.*not found|no valid objects)" $(1); then \
	  echo "error: the constraints name objects that do not exist, see $(1)"; exit 1; \
	fi
endef

.PHONY: synth floorplan place cts grt route final fix views check-floorplan check-floorplan-bad \
  grt-overflow clock-report clock-report-bad hold-buffers hold-buffers-bad vt-share vt-share-bad layout-image eco-headroom

synth:
	$(call flow_stage,synth,,$(VERILOG_FILES) $(PROJECT_DIR)/constraints/flow.sdc,do-yosys-canonicalize do-yosys,1_2_yosys.v,$(SYNTH_VARIABLES))

# The constraints are first read, and written out whole, when the netlist
# becomes a database.
floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_CONFIG) $(addprefix $(FLOW_DIR)/,outline.tcl scan_replace.tcl macros.tcl macro_check.tcl pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl upper_layers_rc.tcl),do-1_synth do-floorplan,2_floorplan.odb)
	$(call no_unmatched_names,$(FLOW_LOGS)/1_synth.log)

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_CONFIG) $(addprefix $(FLOW_DIR)/,scan_stitch.tcl place_check.tcl),do-place,3_place.odb)

cts: place
	$(call flow_stage,cts,place,$(BACKEND_CONFIG) $(addprefix $(FLOW_DIR)/,cts_setup.tcl clock_trunk.tcl clock_balance.tcl macro_clock.tcl clock_leaves.tcl port_clock.tcl post_cts.tcl),do-cts,4_cts.odb)
	$(call no_unmatched_names,$(FLOW_LOGS)/4_1_cts.log)

# Global route is a stage of its own, so that congestion and timing are
# judged there before the long detailed route starts. After its own repairs,
# each net with an input pin over GRT_SLEW_LIMIT ps of slew (either corner,
# global-route parasitics; the 100 ps limit less the flow's SLEW_MARGIN, which
# the routed wires need) gets a repeater of GRT_SLEW_BUFFER
# (flow/grt_slew.tcl), again on a repeater's own net up to GRT_SLEW_PASSES
# times, and the stage's database is then checked afresh
# (flow/grt_slew_check.tcl). The repeaters are of the fastest flavour, since
# they sit on the scan-enable tree into the clock gates, whose setup they
# lengthen. Before the full route, the region GRT_RESERVE_REGION keeps a
# reserve on the horizontal layers (flow/grt_reserve.tcl): without it the
# increment after hold repair left one gcell edge there a track over its
# capacity (runs/grt_overflow.rst). These settings go to global route alone,
# so that changing them leaves the clock tree standing.
GRT_SLEW_LIMIT ?= 75
GRT_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_SL
GRT_SLEW_PASSES ?= 3
GRT_RESERVE_REGION ?= 155 62 172 68
GRT_RESERVE_ADJUSTMENT ?= 0.35
GRT_SETTINGS = GRT_SLEW_LIMIT=$(GRT_SLEW_LIMIT) GRT_SLEW_BUFFER=$(GRT_SLEW_BUFFER) GRT_SLEW_PASSES=$(GRT_SLEW_PASSES) \
  GRT_RESERVE_REGION="$(GRT_RESERVE_REGION)" GRT_RESERVE_ADJUSTMENT=$(GRT_RESERVE_ADJUSTMENT)
GRT_CHECK = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/grt_slew_check.tcl RUN_LOG_NAME_STEM=5_1_grt_slew_check GRT_SLEW_LIMIT=$(GRT_SLEW_LIMIT)
grt: cts
	$(call flow_stage,grt,cts,$(BACKEND_CONFIG) $(addprefix $(FLOW_DIR)/,grt_reserve.tcl grt_slew.tcl grt_slew_check.tcl repeater.tcl),PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/grt_reserve.tcl POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/grt_slew.tcl do-5_1_grt,5_1_grt.odb,,$(GRT_SETTINGS),$(GRT_CHECK))

route: grt
	$(call flow_stage,route,grt,$(BACKEND_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

final: route
	$(call flow_stage,final,route,$(BACKEND_CONFIG) $(FLOW_DIR)/upper_layers_rc.tcl,do-finish do-gds,6_final.gds)

# The last hold misses of the routed block, closed by flavour swaps that move
# no wire (flow/hold_fix.tcl); then the slew misses that the swaps leave, each
# mended by a buffer with incremental routing (flow/eco_buffer.tcl). Both run
# in a variant of its own whose final database, report and GDS the flow's own
# finishing steps write.
FIX_VARIANT = $(FLOW_VARIANT)_fix
FIX_RESULTS = $(FLOW_WORK)/results/asap7/binner/$(FIX_VARIANT)
FIX_STAMP = $(FLOW_STAMPS)/fix
FIX_HOLD_MARGIN ?= 10
FIX_SETUP_FLOOR ?= 30
# Drivers of pins over this slew (ps, either corner, the flow's extraction)
# take a faster flavour; sign-off read up to 3.1 ps more on the same pins.
FIX_SLEW_LIMIT ?= 90
# The repeater for pins still over FIX_SLEW_LIMIT, how often the detailed
# router may stop at a pin without access point before the stage fails, and
# the number of its last pass (-droute_end_iter; passes count from 0). Each
# pass visits the whole die, about 30 minutes on 8 threads here.
ECO_BUFFER ?= BUFx4f_ASAP7_75t_L
ECO_ROUTE_ATTEMPTS ?= 4
ECO_ROUTE_END_ITERATION ?= 1
ORFS_FIX = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(FIX_VARIANT),$(ORFS))
fix_hash = { cat $(addprefix $(FLOW_DIR)/,hold_fix.tcl eco_buffer.tcl repeater.tcl) $(PROJECT_DIR)/constraints/flow.sdc $(FLOW_STAMPS)/final; \
  echo "$(FLOW_SETTINGS) $(FIX_HOLD_MARGIN) $(FIX_SETUP_FLOOR) $(FIX_SLEW_LIMIT) $(ECO_BUFFER) $(ECO_ROUTE_ATTEMPTS) $(ECO_ROUTE_END_ITERATION)"; } | sha256sum | cut -d' ' -f1

fix: final
	@hash=$$($(fix_hash)); \
	if [ -f $(FIX_RESULTS)/6_final.gds ] && [ "$$(cat $(FIX_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	  echo "fix: inputs unchanged, 6_final.gds kept"; \
	else \
	  rm -rf $(FIX_STAMP) $(FIX_RESULTS) && mkdir -p $(FIX_RESULTS) && \
	  cp $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 5_route.sdc 6_1_fill.sdc) $(FIX_RESULTS)/ && \
	  $(ORFS_FIX) run RUN_SCRIPT=$(FLOW_DIR)/hold_fix.tcl RUN_LOG_NAME_STEM=6_0_hold_fix \
	    FIX_INPUT=$(FLOW_RESULTS)/6_final.odb FIX_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    FIX_SDC=$(PROJECT_DIR)/constraints/flow.sdc FIX_HOLD_MARGIN=$(FIX_HOLD_MARGIN) FIX_SETUP_FLOOR=$(FIX_SETUP_FLOOR) FIX_SLEW_LIMIT=$(FIX_SLEW_LIMIT) \
	    FIX_OUTPUT=$(FIX_RESULTS)/6_0_swapped.odb && \
	  $(ORFS_FIX) run RUN_SCRIPT=$(FLOW_DIR)/eco_buffer.tcl RUN_LOG_NAME_STEM=6_0_eco_buffer \
	    ECO_INPUT=$(FIX_RESULTS)/6_0_swapped.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc ECO_SLEW_LIMIT=$(FIX_SLEW_LIMIT) ECO_BUFFER=$(ECO_BUFFER) \
	    ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_OUTPUT=$(FIX_RESULTS)/6_1_fill.odb && \
	  test -f $(FIX_RESULTS)/6_1_fill.odb && \
	  $(ORFS_FIX) do-6_final.sdc do-6_report do-gds && \
	  if [ "$$($(fix_hash))" = "$$hash" ]; then echo $$hash > $(FIX_STAMP); fi; \
	fi

# the placed database unless another is given, e.g. a final one
FLOORPLAN_CHECK_ODB ?= $(PLACED_ODB)

check-floorplan: place
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --settings $(FLOW_DIR)/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(FLOORPLAN_CHECK_ODB)

check-floorplan-bad: place
	@mkdir -p $(FLOW_WORK)
	@! openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --settings $(PROJECT_DIR)/tests/cases/floorplan_bad_layers.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(PLACED_ODB) > $(FLOW_WORK)/check_floorplan_bad.log 2>&1
	@grep -q "FAIL routing layers: M2..M8" $(FLOW_WORK)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad settings were rejected"

# Overflow that global route left marked in its database, on the stage's
# database unless another is given.
GRT_OVERFLOW_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb

grt-overflow:
	@set -o pipefail; openroad -python -exit $(PROJECT_DIR)/scripts/grt_overflow.py $(GRT_OVERFLOW_ODB) 2>&1 | grep -E "^(PASS|FAIL|Global route|Horizontal|Vertical)"

# Own figures on the latest database, or on STAGE_ODB. The clock report runs
# once a corner, so that each session holds one corner's libraries.
STAGE_ODB ?= $(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb) $(FIX_RESULTS)/6_final.odb))
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(addprefix --lef $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# CLOCK_SIGNOFF names a sign-off run whose extracted parasitics to read.
CLOCK_SIGNOFF ?=
clock_report = (for corner in slow fast; do \
    CLOCK_REPORT_DB=$(1) CLOCK_REPORT_SDC=$(2) CLOCK_REPORT_CORNER=$$corner \
    CLOCK_REPORT_SPEF=$(if $(CLOCK_SIGNOFF),$(CLOCK_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef) \
    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner || exit $$?; \
  done)

# the base's constraints unless a revision's own are given
CLOCK_REPORT_SDC ?= $(PROJECT_DIR)/constraints/flow.sdc

clock-report:
	@test -n "$(STAGE_ODB)" || { echo "error: no database from the clock tree on"; exit 1; }
	@set -o pipefail; $(call clock_report,$(STAGE_ODB),$(CLOCK_REPORT_SDC)) | grep -E "^(PASS|FAIL|slow|fast) "

clock-report-bad:
	@! $(call clock_report,$(PROJECT_DIR)/tests/cases/clock_report_bad.def,$(PROJECT_DIR)/tests/cases/clock_report_bad.sdc) \
	  > $(FLOW_WORK)/clock_report_bad.log 2>&1
	@grep -q "FAIL slow macro input hold at 5 ps uncertainty" $(FLOW_WORK)/clock_report_bad.log
	@echo "clock-report-bad: the late macro clock was rejected"

# the base's budget of 8% of cell area unless another is given (ECO: 10%)
HOLD_BUFFER_LIMIT ?= 8

hold-buffers:
	@test -n "$(STAGE_ODB)" || { echo "error: no database from the clock tree on"; exit 1; }
	@set -o pipefail; openroad -python -exit $(PROJECT_DIR)/scripts/cell_budgets.py hold $(STAGE_ODB) --limit $(HOLD_BUFFER_LIMIT) 2>&1 | grep -E "^(PASS|FAIL|cell|hold)"

hold-buffers-bad:
	@! openroad -python -exit $(PROJECT_DIR)/scripts/cell_budgets.py hold \
	  $(PROJECT_DIR)/tests/cases/hold_buffers_bad.def $(CELL_LEFS) > $(FLOW_WORK)/hold_buffers_bad.log 2>&1
	@grep -q "FAIL hold buffers: 58.82% of cell area, limit 8%" $(FLOW_WORK)/hold_buffers_bad.log
	@echo "hold-buffers-bad: the hold-heavy netlist was rejected"

vt-share:
	@test -n "$(STAGE_ODB)" || { echo "error: no database from the clock tree on"; exit 1; }
	@set -o pipefail; openroad -python -exit $(PROJECT_DIR)/scripts/cell_budgets.py slvt $(STAGE_ODB) 2>&1 | grep -E "^(PASS|FAIL|cells)"

vt-share-bad:
	@! openroad -python -exit $(PROJECT_DIR)/scripts/cell_budgets.py slvt \
	  $(PROJECT_DIR)/tests/cases/vt_share_bad.def $(CELL_LEFS) > $(FLOW_WORK)/vt_share_bad.log 2>&1
	@grep -q "FAIL SLVT cells: 75.00% of cells, limit 32%" $(FLOW_WORK)/vt_share_bad.log
	@echo "vt-share-bad: the SLVT-heavy netlist was rejected"

# Setup, hold at 10 ps, slew against 75 ps and free room, the ECO revision's
# figures, on one revision's final database (LEVEL, binner by default) with
# its sign-off run's parasitics and its own constraints.
HEADROOM_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/$(LEVEL)
HEADROOM_ODB ?= $(LEVEL_ODB)
HEADROOM_SDC_DIR = $(PROJECT_DIR)/constraints$(if $(filter binner_eco,$(LEVEL)),/eco)

eco-headroom:
	@for mode in func shift; do for corner in slow fast; do \
	  spef=$(HEADROOM_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  test -f $$spef || { echo "error: no $$spef, run make signoff first"; exit 1; }; \
	  HEADROOM_DB=$(HEADROOM_ODB) HEADROOM_SPEF=$$spef HEADROOM_CORNER=$$corner HEADROOM_MODE=$$mode \
	  HEADROOM_SDC=$(HEADROOM_SDC_DIR)/$$mode.sdc \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/eco_headroom.tcl RUN_LOG_NAME_STEM=eco_headroom_$(LEVEL)_$${mode}_$$corner \
	    | grep -E "^(func|shift) (slow|fast) " || exit 1; \
	done; done

LAYOUT_DEF ?= $(FIX_RESULTS)/6_final.def

layout-image:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/layout_image.py $(LAYOUT_DEF) $(FLOW_WORK)/binner_routed.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,fakeram7_256x32 fakeram_256x64))

# Hand-off views of each revision from its final database: GDS, abstract LEF,
# a timing model at each corner, netlist, the sign-off run's parasitics at each
# corner and the modes' constraints as read. The ECO revision's views come from
# its own database and constraints (constraints/eco).
VIEW_LEVELS = binner binner_eco
VIEWS_DIR = $(FLOW_WORK)/views
VIEW_FILES = binner.gds binner.lef binner_slow.lib binner_fast.lib binner.v binner_slow.spef binner_fast.spef \
  binner_func.sdc binner_shift.sdc
view_results = $(if $(filter binner_eco,$(1)),$(ECO_RESULTS),$(FIX_RESULTS))
view_constraints = $(PROJECT_DIR)/constraints$(if $(filter binner_eco,$(1)),/eco)
view_signoff = $(PROJECT_DIR)/build/signoff/$(1)
view_spef = $(call view_signoff,$(1))/parasitics/$(if $(filter fast,$(2)),FF,SS).spef
views_present = for view in $(VIEW_FILES); do \
  test -s $(1)/$$view || { echo "error: no $$view in $(1)$(2)"; exit 1; }; \
done

# $(1) level, $(2) corner, $(3) mode, or none for the timing model and LEF
view_session = VIEW_DB=$(call view_results,$(1))/6_final.odb VIEW_SPEF=$(call view_spef,$(1),$(2)) VIEW_DIR=$(VIEWS_DIR)/$(1) \
  VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=$(call view_constraints,$(1))/$(or $(3),views).sdc \
  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hand_off_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(or $(3),$(2))

.PHONY: $(addprefix views-,$(VIEW_LEVELS)) views-check $(addprefix views-check-,$(VIEW_LEVELS)) views-check-bad

views: $(addprefix views-,$(VIEW_LEVELS))

views-binner: fix
views-binner_eco: eco

# The parasitics are the sign-off run's, so that run must have read the
# database as it is now.
$(addprefix views-,$(VIEW_LEVELS)): views-%:
	@grep -qs $$(sha256sum < $(call view_results,$*)/6_final.odb | cut -d' ' -f1) $(call view_signoff,$*)/report.json \
	  || { echo "error: $(call view_signoff,$*) did not read $(call view_results,$*)/6_final.odb, run make signoff"; exit 1; }
	@rm -rf $(VIEWS_DIR)/$* && mkdir -p $(VIEWS_DIR)/$*
	$(call view_session,$*,slow)
	$(call view_session,$*,fast)
	$(call view_session,$*,slow,func)
	$(call view_session,$*,slow,shift)
	cp $(call view_results,$*)/6_final.gds $(VIEWS_DIR)/$*/binner.gds
	cp $(call view_results,$*)/6_final.v $(VIEWS_DIR)/$*/binner.v
	cp $(call view_spef,$*,slow) $(VIEWS_DIR)/$*/binner_slow.spef
	cp $(call view_spef,$*,fast) $(VIEWS_DIR)/$*/binner_fast.spef
	@$(call views_present,$(VIEWS_DIR)/$*)
	@echo "views: $(VIEWS_DIR)/$*"

# Each view read back in a session of its own (scripts/views_check.tcl) and
# judged against the netlist, the die and the database (scripts/views_check.py),
# which writes readback.txt beside the views. Each view must read without a
# warning, and a SPEF may leave no driver of a loaded net unannotated. Every
# level is checked, and the target fails at the end if any failed.
VIEWS_CHECK_WORK = $(FLOW_WORK)/views_check
# The models' tables hold the block's own arrivals at the load that each pin
# records, and the wrapper reads them back at that load, so little but the
# file's rounding is left; 1 ps still rejects another corner's or database's.
VIEWS_CHECK_TOLERANCE ?= 1.0
# $(1) views folder, $(2) level, $(3) work folder, $(4) kind, $(5) view
views_check_session = VIEWS_CHECK_DIR=$(1) VIEWS_CHECK_WORK=$(3) VIEWS_CHECK_KIND=$(4) VIEWS_CHECK_VIEW=$(5) \
  VIEWS_CHECK_DB=$(call view_results,$(2))/6_final.odb VIEWS_CHECK_MODEL_SDC=$(call view_constraints,$(2))/views.sdc \
  $(if $(filter liberty,$(4)),sta -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/views_check.tcl, \
    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_check.tcl RUN_LOG_NAME_STEM=views_check_$(notdir $(3))_$(subst .,_,$(5))) \
  > $(3)/$(5).log 2>&1 || touch $(3)/$(5).failed
views_check = (rm -rf $(3) && mkdir -p $(3); \
  $(call views_check_session,$(1),$(2),$(3),netlist,binner.v); \
  $(call views_check_session,$(1),$(2),$(3),lef,binner.lef); \
  $(foreach mode,func shift,$(call views_check_session,$(1),$(2),$(3),sdc,binner_$(mode).sdc);) \
  $(foreach corner,slow fast,$(call views_check_session,$(1),$(2),$(3),liberty,binner_$(corner).lib); \
    $(call views_check_session,$(1),$(2),$(3),block,binner_$(corner).spef);) \
  $(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_check.py --level $(2) --views $(1) --work $(3) \
    --def $(call view_results,$(2))/6_final.def --tolerance $(VIEWS_CHECK_TOLERANCE))

views-check:
	@failed=""; \
	for level in $(VIEW_LEVELS); do $(MAKE) --no-print-directory views-check-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi

$(addprefix views-check-,$(VIEW_LEVELS)): views-check-%:
	@$(call views_present,$(VIEWS_DIR)/$*, (run make views))
	@$(call views_check,$(VIEWS_DIR)/$*,$*,$(VIEWS_CHECK_WORK)/$*)

# The check fails on a copy of the base's views with one LEF pin renamed and
# the slow model's clock-to-output table of rs_valid scaled by ten, its
# decimal points moved one place.
VIEWS_BAD = $(FLOW_WORK)/views_bad

views-check-bad:
	@$(call views_present,$(VIEWS_DIR)/binner, (run make views))
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for view in $(filter-out binner.lef binner_slow.lib,$(VIEW_FILES)); do ln -s $(VIEWS_DIR)/binner/$$view $(VIEWS_BAD)/$$view; done
	@sed -E 's/^( *(PIN|END)) gs_valid$$/\1 gs_valid_renamed/' $(VIEWS_DIR)/binner/binner.lef > $(VIEWS_BAD)/binner.lef
	@sed '/pin("rs_valid")/,/values(/ { /values(/ s/\([0-9]\)\.\([0-9]\)/\1\2./g }' $(VIEWS_DIR)/binner/binner_slow.lib > $(VIEWS_BAD)/binner_slow.lib
	@! $(call views_check,$(VIEWS_BAD),binner,$(VIEWS_CHECK_WORK)/views_bad) > $(VIEWS_BAD)/views_check.log 2>&1
	@grep -q "FAIL binner.lef: pin gs_valid_renamed is no port of the netlist" $(VIEWS_BAD)/views_check.log
	@grep -q "FAIL slow clock-to-output at clk: rs_valid" $(VIEWS_BAD)/views_check.log
	@echo "views-check-bad: the renamed LEF pin and the scaled clock-to-output were rejected"
