# The slew check after global route: the stage's database is read afresh,
# parasitics are estimated from its saved global routes, and every data input
# pin over GRT_SLEW_LIMIT ps (either corner) is listed. The check fails if
# there is one, or if no pin's slew could be read.

source [file join [file dirname [file normalize [info script]]] repeater.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing

set slow [repeater_slow_pins $::env(GRT_SLEW_LIMIT)]
repeater_report "grt slew check" $slow
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
}
if {$worst eq ""} {
  error "grt slew check: no pin slew could be read"
}
foreach corner $::env(CORNERS) {
  puts [format "grt slew check %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts [format "grt slew check: worst data input pin %.1f ps, %d nets over %s ps" $worst [dict size $slow] $::env(GRT_SLEW_LIMIT)]
if {[dict size $slow]} {
  error "grt slew check: [dict size $slow] nets have a pin over $::env(GRT_SLEW_LIMIT) ps"
}
