# The last hold misses of the routed block are closed by threshold-voltage
# swaps alone. A flavour swap keeps the cell's footprint and pins, so no wire
# moves and the routing stays as signed off. A buffer or inverter on the
# missing path takes the next slower flavour (SLVT to LVT, LVT to RVT) while
# its own setup slack stays above FIX_SETUP_FLOOR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FIX_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]

set margin $::env(FIX_HOLD_MARGIN)
set setup_floor $::env(FIX_SETUP_FLOOR)
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}

proc report_slack {tag} {
  foreach corner $::env(CORNERS) {
    puts [format "hold fix %s %s: setup %.1f ps, hold %.1f ps" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

report_slack before

# One swap a round, on the worst endpoint, since a swap invalidates the paths
# found before it.
for {set round 1} {$round <= 50} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break

  set paths {}
  foreach end $ends {
    set cells {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend cells [[sta::sta_to_db_pin $pin] getInst]
      }
    }
    lappend paths [get_full_name [get_property $end endpoint]] $cells
  }

  set done 0
  foreach {endpoint cells} $paths {
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [dict exists $swapped [$inst getName]]} continue
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
      if {[[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} continue
      set target [string map $slower $master]
      if {$target eq $master} continue
      set setup [get_property [sta::find_pin [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]] slack_max]
      if {![string is double -strict $setup] || $setup < $setup_floor} continue
      $inst swapMaster [$db findMaster $target]
      dict set swapped [$inst getName] "$master $target"
      puts "hold fix: $endpoint, [$inst getName] $master to $target"
      set done 1
      break
    }
    if {$done} break
    puts "hold fix: no cell left to swap on the path to $endpoint"
  }
  if {!$done} break
}

report_slack after
set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "hold fix: [dict size $swapped] cells swapped, $misses hold endpoints still below 0 ps"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
