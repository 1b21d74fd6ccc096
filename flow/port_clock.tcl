# Registers on port paths are held near the mean clock arrival, since port
# budgets count from it. One that stands more than PORT_CLOCK_SKEW ps off
# (slow corner) moves to a nearby leaf net under the same clock gate whose
# registers are closer to the mean. An early one with no such net gets a
# buffer of its own below its leaf net, which delays it by one stage.

# the clock gate above a net, else the clock port's net
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set skew $::env(PORT_CLOCK_SKEW)
set radius [expr {$::env(PORT_CLOCK_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set block [ord::get_db_block]
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers on port paths, as in the functional mode, which holds the scan
# controls at 0. Paths from the scan enable would take in every flop.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set end [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$end ne "" && $end ne "NULL"} {
    dict set port_registers [$end getInst] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start ne "" && $start ne "NULL"} {
    dict set port_registers [$start getInst] 1
  }
}

unset_case_analysis [get_ports {scan_mode scan_en}]

# leaf nets: clock nets driven by a buffer that clock only registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {![llength $sinks]} continue
  set registers 1
  foreach sink $sinks {
    if {[[$sink getInst] isBlock] || ![[[$sink getInst] getMaster] isSequential]
        || [string match ICG* [[[$sink getInst] getMaster] getName]]} {
      set registers 0
      break
    }
  }
  if {!$registers} continue
  set sink_arrivals [lmap sink $sinks { clock_arrival $sink }]
  lappend leaves [dict create net $net gate [gate_above $net] location [[$driver getInst] getLocation] \
    offset [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals] - $mean}]]
}

# A leaf takes at most two moved registers, so that its own arrival holds.
set moved 0
set taken {}
set early {}
foreach register [dict keys $port_registers] {
  if {[$register isBlock] || [string match ICG* [[$register getMaster] getName]]
      || [$register findITerm CLK] eq "NULL"} continue
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set offset [expr {[clock_arrival $clock_pin] - $mean}]
  if {abs($offset) <= $skew} continue
  set gate [gate_above $net]
  lassign [$register getLocation] x y
  set best ""
  set best_offset $offset
  foreach leaf $leaves {
    if {[dict get $leaf gate] ne $gate || [dict get $leaf net] eq $net} continue
    if {[dict exists $taken [dict get $leaf net]] && [dict get $taken [dict get $leaf net]] >= 2} continue
    lassign [dict get $leaf location] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius} continue
    if {abs([dict get $leaf offset]) < abs($best_offset) - 10} {
      set best [dict get $leaf net]
      set best_offset [dict get $leaf offset]
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken $best
    incr moved
  } elseif {$offset < -$skew} {
    dict lappend early $net $clock_pin
  }
}

set added 0
set span [expr {round($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
dict for {net clock_pins} $early {
  set sinks [lmap pin $clock_pins { concat $pin [lrange [$pin getAvgXY] 1 2] }]
  foreach group [leaf_groups $sinks $span] {
    group_buffer "port_clock_$added" $net $group
    incr added
  }
}
puts [format "port clock: %d port registers, %d moved to nearby leaves, %d buffers for early ones, mean %.1f ps" \
  [dict size $port_registers] $moved $added $mean]
