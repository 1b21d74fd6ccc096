# What the ECO revision starts from: hold at its 10 ps of uncertainty, data
# slew against its 75 ps, and the free room in the core. One corner a session.
# Inputs (environment): HEADROOM_DB, HEADROOM_SPEF, HEADROOM_CORNER (slow or
# fast), HEADROOM_MODE (func or shift) and HEADROOM_SDC, that mode's
# constraints, and the platform's settings. Each line starts with the mode
# and the corner.

set corner $::env(HEADROOM_CORNER)
set tag "$::env(HEADROOM_MODE) $corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HEADROOM_DB)
read_spef $::env(HEADROOM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HEADROOM_SDC)

# hold at the base's uncertainty and at the revision's
set base_hold [sta::worst_slack -min]
set_clock_uncertainty -hold 10 [all_clocks]
set eco_hold [sta::worst_slack -min]
set misses 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < 0} {
    incr misses
  }
}
puts [format "%s hold: %.1f ps at 5 ps uncertainty, %.1f ps at 10 ps, %d endpoints below zero at 10 ps" \
  $tag $base_hold $eco_hold $misses]

# data slew against the revision's limit
set_max_transition 75 [current_design]
puts [format "%s slew: %d pins over 75 ps" $tag [sta::max_slew_violation_count]]

# free room in the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set fill [expr {$fill + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
puts [format "%s room: %.1f um2 of filler in a core of %.1f um2, %.1f%% used by cells and macros" \
  $tag $fill $core_area [expr {100.0 * $used / $core_area}]]
