# A leaf net whose registers see more than CLOCK_LEAF_SLEW ps of clock slew
# (slow corner) is split into groups no wider than CLOCK_LEAF_SPAN um, each with
# a buffer of its own. The builder leaves such nets below gates whose registers
# lie scattered over the die, with up to 170 ps of slew. Its dummy loads
# (clkload*) go with the registers.

proc leaf_groups {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [leaf_groups [lrange $sorted $half end] $span]]
}

set slew_limit $::env(CLOCK_LEAF_SLEW)
set span [expr {round($::env(CLOCK_LEAF_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
estimate_parasitics -placement

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock] || (![[$inst getMaster] isSequential] && ![string match clkload* [$inst getName]])} {
      set sinks {}
      break
    }
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] > 1 && $worst > $slew_limit} {
    lappend wide [list $net $sinks]
  }
}

# a buffer at the centre of a group of sinks, fed from net
proc group_buffer {name net group} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set count [llength $group]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $count)}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / $count)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  return $leaf
}

# Each half of a wide group gets a buffer at its centre, down to groups of
# CLOCK_LEAF_SPAN um, so that no net of the split is wide either.
proc split_leaf {net sinks span} {
  set groups [leaf_groups $sinks $span]
  if {[llength $groups] < 2} return
  set half [expr {[llength $groups] / 2}]
  foreach group [list [concat {*}[lrange $groups 0 [expr {$half - 1}]]] [concat {*}[lrange $groups $half end]]] {
    set leaf [group_buffer "clock_leaf_$::clock_leaf_count" $net $group]
    incr ::clock_leaf_count
    split_leaf $leaf $group $span
  }
}

set ::clock_leaf_count 0
foreach entry $wide {
  split_leaf {*}$entry $span
}
puts "clock leaves: [llength $wide] wide leaf nets, $::clock_leaf_count buffers added"

# Some drivers stand at one end of their loads, up to 80 um from them, which
# gave up to 120 ps of slew at the leaf buffers and made their registers the
# latest. Such a driver moves to the centre of its loads, at CLOCK_LEAF_SLEW
# on leaf nets and CLOCK_TRUNK_SLEW on trunk nets.
estimate_parasitics -placement
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set worst 0
  set limit $::env(CLOCK_TRUNK_SLEW)
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      set loads {}
      break
    }
    if {[[$inst getMaster] isSequential]} {
      set limit $slew_limit
    }
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend loads [$inst getLocation]
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $loads] < 2 || $worst <= $limit} continue
  set count [llength $loads]
  $driver setLocation [expr {round([tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 0 }]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 1 }]] / $count)}]
  incr moved
}
puts "clock leaves: $moved drivers moved to the centre of their loads"
