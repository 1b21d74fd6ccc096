PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = binner
export DESIGN_NICKNAME = binner
export PLATFORM = asap7

# synthesis
FINE_TILES_PER_CYCLE ?= 16
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = FINE_TILES_PER_CYCLE $(FINE_TILES_PER_CYCLE)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size, so
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAM views
MACRO_NAMES = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT_RATIO = 4.5
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_BUS_CHAIN = 7
export SCAN_PLAIN_FLOPS = u_reset_sync.*
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# macros and keep-outs
export MACRO_CHANNEL_WIDTH = 8.1
export MACRO_PAIR_GAP = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_check.tcl

# pins
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# taps
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62

# Data slew is repaired to 75 ps against the 100 ps limit, which leaves the
# routed wires their margin and is the ECO revision's limit.
export SLEW_MARGIN = 25
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_check.tcl

# Settings from the clock tree on live in backend.mk, so that changing them
# leaves the placed database standing.
include $(FLOW_SCRIPTS)/backend.mk
