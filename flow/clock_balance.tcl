# The tree builder builds each net below the trunk on its own, so the roots of
# these subtrees (a clock gate, or the first buffer below a tap) reach their
# registers at different times: a gate adds its own delay, and the centre tap
# is nearer the root than the others. Each root whose registers are on average
# more than CLOCK_BALANCE_TOLERANCE ps (slow corner) earlier than those of the
# latest root gets clock buffers in front of its input, about one for each
# CLOCK_BALANCE_STEP ps, over a few rounds.

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the input pin of a register's subtree root: the nearest clock gate above it,
# or else the buffer just below a trunk tap
proc balance_root {register} {
  set net [[$register findITerm CLK] getNet]
  set below ""
  while {$net ne "NULL"} {
    if {[string match clock_tap_* [$net getName]]} {
      return $below
    }
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set below [$inst findITerm A]
    set net [$below getNet]
  }
  return ""
}

proc balance_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set root [balance_root $inst]
    if {$root eq ""} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    dict lappend roots $root [get_property $pin arrival_max_rise]
  }
  return $roots
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set step $::env(CLOCK_BALANCE_STEP)
set ::clock_balance_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [dict map {root arrivals} [balance_roots] {
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set early [dict filter $means script {root mean} { expr {$target - $mean > $tolerance} }]
  puts [format "clock balance: round %d, %d subtree roots, latest mean %.1f ps, %d more than %s ps earlier" \
    $round [dict size $means] $target [dict size $early] $tolerance]
  if {![dict size $early]} break
  dict for {root mean} $early {
    set count [expr {max(1, int(($target - $mean) / $step))}]
    set feed [$root getNet]
    lassign [[$root getInst] getLocation] x y
    $root disconnect
    for {set i 0} {$i < $count} {incr i} {
      set name "clock_balance_$::clock_balance_count"
      incr ::clock_balance_count
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block $name]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
    $root connect $feed
  }
}
puts "clock balance: $::clock_balance_count buffers added"
