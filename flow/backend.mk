# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl

# A clock gate is copied for each channel of the trunk that has at least this
# many of its registers; smaller groups join their nearest neighbour.
export CLOCK_GATE_GROUP = 4

# Subtree roots below the trunk whose registers are clocked more than 15 ps
# (slow corner) before the latest root's get a clock buffer in front for each
# 25 ps of the difference.
export CLOCK_BALANCE_TOLERANCE = 15
export CLOCK_BALANCE_STEP = 25

# Each SRAM is clocked at least this many ps (fast corner) before the
# registers that launch into it, which covers its 50 ps hold at 10 ps of
# uncertainty from a flop's own clock-to-Q.
export MACRO_CLOCK_LEAD = 30

# A repeater every 60 um on each SRAM's own clock feed
export MACRO_CLOCK_SPAN = 60

# Leaf nets over 40 ps of clock slew (slow corner) are split into groups of
# 40 um, against the sign-off limit of 60 ps at the typical corner.
export CLOCK_LEAF_SLEW = 40
export CLOCK_LEAF_SPAN = 40
export CLOCK_TRUNK_SLEW = 70

# Port registers are held within 25 ps of the mean clock arrival at placement,
# which leaves room under the sign-off limit of 50 for the routed wires.
export PORT_CLOCK_SKEW = 25
export PORT_CLOCK_RADIUS = 30

# repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export BINNER_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold is repaired to 10 ps at the base's 5 ps of uncertainty, so the ECO
# revision's 10 ps needs no new hold buffers. On the first netlists this
# cost 6.4% of the cell area against the 8% budget.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired with 20 ps to spare, since the first routed block missed
# by 1.6 ps at the slow corner once its wires were extracted.
export SETUP_SLACK_MARGIN = 20

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layers_rc.tcl
