# The last hold and slew misses of the routed block are closed by
# threshold-voltage swaps alone. A flavour swap keeps the cell's footprint and
# pins, so no wire moves and the routing stays as signed off. On a path that
# misses hold, a buffer or inverter takes the next slower flavour (SLVT to
# LVT, LVT to RVT) while its own setup slack stays above FIX_SETUP_FLOOR;
# where none is left and the endpoint is an SRAM input, a buffer of the SRAM's
# own clock feed takes the next faster flavour while the SRAM's inputs keep
# FIX_SETUP_FLOOR of setup slack; last, the launching register takes the next
# slower flavour under the same floor. The driver of a pin over
# FIX_SLEW_LIMIT ps of slew takes the next faster flavour while its own hold
# slack stays above FIX_HOLD_MARGIN.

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
set slew_limit $::env(FIX_SLEW_LIMIT)
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}

proc report_slack {tag} {
  foreach corner $::env(CORNERS) {
    puts [format "hold fix %s %s: setup %.1f ps, hold %.1f ps" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc own_setup {inst output} {
  set slack [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : -1e9}]
}

# the next flavour along map, or 0 where the cell has none
proc swap {inst map text} {
  global swapped
  set master [[$inst getMaster] getName]
  set target [string map $map $master]
  if {$target eq $master} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $target]
  dict set swapped [$inst getName] "$master $target"
  puts "hold fix: $text [$inst getName] $master to $target"
  return 1
}

# An SRAM input that misses hold: the SRAM's own clock buffers (named
# macro_clock_*), from its clock pin up, take the next faster flavour while
# every input of the SRAM keeps the setup floor.
proc speed_macro_clock {endpoint} {
  global faster setup_floor swapped
  set iterm [sta::sta_to_db_pin [sta::find_pin $endpoint]]
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} {
    return 0
  }
  set setup 1e9
  set clock ""
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    if {[[$pin getNet] getSigType] eq "CLOCK"} {
      set clock $pin
      continue
    }
    set slack [get_property [sta::find_pin [$macro getName]/[[$pin getMTerm] getName]] slack_max]
    if {[string is double -strict $slack]} {
      set setup [expr {min($setup, $slack)}]
    }
  }
  if {$clock eq "" || $setup < $setup_floor} {
    return 0
  }
  set net [$clock getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match macro_clock_* [$driver getName]]} {
      return 0
    }
    if {![dict exists $swapped [$driver getName]] && [swap $driver $faster "$endpoint, SRAM clock"]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
}

# pins over the slew limit, with the driver of each one's net
proc slow_drivers {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [sta::find_pin $name] slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} continue
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          lappend found $name $slew [$pin getInst]
        }
      }
    }
  }
  return $found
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
      set output [single_output $inst]
      if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
      if {[own_setup $inst $output] < $setup_floor} continue
      set done [swap $inst $slower "$endpoint,"]
      if {$done} break
    }
    if {!$done} {
      set done [speed_macro_clock $endpoint]
    }
    if {!$done} {
      set start [lindex $cells end]
      set output [single_output $start]
      if {[[$start getMaster] isSequential] && $output ne "" && ![dict exists $swapped [$start getName]] &&
          [own_setup $start $output] >= $setup_floor} {
        set done [swap $start $slower "$endpoint, launching register"]
      }
    }
    if {$done} break
    puts "hold fix: no cell left to swap on the path to $endpoint"
  }
  if {!$done} break
}

# slew: the driver of each pin over the limit, one flavour step for each
# driver a round, since a swap changes only its own net
for {set round 1} {$round <= 3} {incr round} {
  set done 0
  sta::delays_invalid
  set drivers [slow_drivers $slew_limit]
  foreach {pin slew inst} [lsort -unique -stride 3 -index 2 $drivers] {
    set output [single_output $inst]
    if {$output eq ""} continue
    set hold [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] slack_min]
    if {![string is double -strict $hold] || $hold < $margin} continue
    incr done [swap $inst $faster [format "%s at %.1f ps," $pin $slew]]
  }
  if {!$done} {
    foreach {pin slew inst} $drivers {
      puts [format "hold fix: no driver left to swap for %s at %.1f ps" $pin $slew]
    }
    break
  }
}

# Delays are computed again from scratch: after a round of swaps the
# incremental update once showed a setup slack of -971.9 ps that a fresh
# session of the written database did not.
sta::delays_invalid
report_slack after
set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
set slow [expr {[llength [slow_drivers $slew_limit]] / 3}]
puts "hold fix: [dict size $swapped] cells swapped, $misses hold endpoints still below 0 ps, $slow pins over $slew_limit ps"
write_db $::env(FIX_OUTPUT)
