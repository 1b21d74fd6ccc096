set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The constraints are read again after the SRAM taps
# and the leaf and port edits, since those move the register chosen as
# reference.
read_sdc $::env(BINNER_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
