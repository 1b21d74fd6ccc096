# Each SRAM gets its own clock buffer at its clock pin, fed by a branch buffer
# beside one ungated stage of the branch that clocks its nearest launching
# register. The branch starts from the stage's own input net, so that the long
# wire to the SRAM loads no tree net and moves no register below it. The
# deepest stage that puts the SRAM MACRO_CLOCK_LEAD ps ahead of those registers
# at the fast corner is taken. The lead covers the macros' 50 ps hold at every
# input without a hold buffer, at the larger hold uncertainty of the ECO
# revision.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# registers that reach a macro input through buffers and inverters only
proc launching_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 8} {incr step} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        break
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [dict values $found]
}

# clock stages above a register, nearest first, gated stages left out
proc clock_stages {register} {
  set stages {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set stages {}
      set input [$inst findITerm CLK]
    } else {
      lappend stages $driver
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $stages
}

proc fast_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

# The branch buffer takes the stage's place and input. Repeaters every
# MACRO_CLOCK_SPAN um on the way to the SRAM keep the slew of the long feed low.
proc tap_stage {macro} {
  set block [ord::get_db_block]
  set branch [dict get $macro branch]
  set stage [[lindex [dict get $macro stages] [dict get $macro level]] getInst]
  set input [$branch findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[$stage findITerm A] getNet]
  lassign [$stage getLocation] x0 y0
  $branch setLocation $x0 $y0

  set buffer [dict get $macro buffer]
  set name [string range [$buffer getName] 0 end-7]
  set repeaters [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${name}_repeater_*]
  foreach repeater $repeaters {
    set inst [$block findInst $repeater]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set feed [[$branch findITerm Y] getNet]
  if {[[$buffer findITerm A] getNet] ne $feed} {
    [$buffer findITerm A] connect $feed
  }
  lassign [$buffer getLocation] x1 y1
  set span [expr {double($::env(MACRO_CLOCK_SPAN)) * [$block getDbUnitsPerMicron]}]
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $span)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set repeater [odb::dbInst_create $block [$buffer getMaster] "${name}_repeater_$i"]
    set fraction [expr {double($i) / ($count + 1)}]
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_feed_$i"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$repeater findITerm A] connect $feed
    set feed $net
  }
}

set lead $::env(MACRO_CLOCK_LEAD)
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set block [ord::get_db_block]
estimate_parasitics -placement

# own buffers, fed from the leaf stage first
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry clock_pin
  set macro [$clock_pin getInst]
  set registers [launching_registers $macro]
  if {![llength $registers]} {
    error "macro clock: no register drives [$macro getName] through buffers"
  }
  set arrivals [lmap register $registers { fast_arrival [$register findITerm CLK] }]
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  lassign [$macro getLocation] macro_x macro_y
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set stages [clock_stages $nearest]

  # the clock port's own net is left alone
  set top [[lindex $stages end] getInst]
  if {[net_driver [[$top findITerm A] getNet]] eq ""} {
    set stages [lrange $stages 0 end-1]
  }

  # the buffer and its net need different names, or the written netlist
  # cannot be read back
  set name "macro_clock_[llength $macros]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_buffer"]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block $name]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net

  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_branch"]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block "${name}_feed"]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  [$buffer findITerm A] connect $branch_net
  lappend macros [dict create pin $clock_pin buffer $buffer branch $branch stages $stages level 0 \
    reference $reference registers [llength $registers]]
  tap_stage [lindex $macros end]
}

# Macros short of the lead move up one stage per round. The parasitics are
# estimated once a round, since each estimate covers the whole block.
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set short [lmap macro $macros {
    expr {[dict get $macro reference] - [fast_arrival [dict get $macro pin]] < $lead ? 1 : 0}
  }]
  if {[lsearch $short 1] < 0} break
  if {$round == 8} {
    error "macro clock: leads still short after $round rounds"
  }
  foreach index [lsearch -all $short 1] {
    set macro [lindex $macros $index]
    set level [expr {[dict get $macro level] + 1}]
    if {$level >= [llength [dict get $macro stages]]} {
      error "macro clock: no ungated stage gives [[[dict get $macro pin] getInst] getName] a lead of $lead ps"
    }
    set macro [dict replace $macro level $level]
    tap_stage $macro
    lset macros $index $macro
  }
}

foreach macro $macros {
  set pin [dict get $macro pin]
  set stage [lindex [dict get $macro stages] [dict get $macro level]]
  puts [format "macro clock: %s from %s, %.1f ps ahead of its %d registers at the fast corner" \
    [[$pin getInst] getName] [[$stage getInst] getName] \
    [expr {[dict get $macro reference] - [fast_arrival $pin]}] [dict get $macro registers]]
}
