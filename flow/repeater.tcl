# Repeaters for nets with slow input pins, shared by the slew step after
# global route (flow/grt_slew.tcl) and the one on the routed block
# (flow/eco_buffer.tcl). For each such net a buffer goes halfway between the
# net's driver and the centroid of its slow pins, and takes every load that
# lies nearer that centroid than the driver. Only the new buffers are
# legalised; every other cell stays where it is.

# input pins of signal nets over the limit (ps, either corner): a dict from
# net name to {iterm slew} pairs
proc repeater_slow_pins {limit} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [sta::find_pin $name] slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} continue
      dict lappend found [$net getName] [list $iterm $slew]
    }
  }
  return $found
}

proc repeater_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc repeater_report {tag pins} {
  dict for {net entries} $pins {
    foreach entry $entries {
      lassign $entry iterm slew
      puts [format "%s: %s/%s on %s at %.1f ps" $tag [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $net $slew]
    }
  }
}

# Inserts one buffer of buffer_cell on each net of pins (from
# repeater_slow_pins), named prefix_N, and legalises only the new buffers.
# Returns {new instances, dict of the nets that the buffers touch}.
proc repeater_insert {pins buffer_cell prefix tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched [dict create]
  set added {}
  set index 0
  # Every placed cell is locked, and the placer is set up on the locked block
  # before the first buffer, since insert_buffer legalises the new cell with
  # it; the placer's second run moves only the new buffers.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  dict for {net_name entries} $pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "$tag: $net_name has no driving cell, left as it is"
      continue
    }
    lassign [repeater_pin_xy $driver] dx dy
    set sx 0
    set sy 0
    foreach entry $entries {
      lassign [repeater_pin_xy [lindex $entry 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $entries]}]
    set cy [expr {$sy / [llength $entries]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [repeater_pin_xy $iterm] x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        # the timer's own lookup, since database names keep their escapes
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} {
      puts "$tag: $net_name has no load nearer its slow pins than its driver, left as it is"
      continue
    }
    set bx [expr {($dx + $cx) / 2.0 / $dbu}]
    set by [expr {($dy + $cy) / 2.0 / $dbu}]
    set name ${prefix}_$index
    incr index
    puts [format "%s: %s, driver %s at (%.1f, %.1f) um, %d of %d loads, buffer at (%.1f, %.1f) um" \
      $tag $net_name [[$driver getInst] getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
      [llength $loads] [expr {[llength [$net getITerms]] - 1}] $bx $by]
    # The buffer's and the new net's names get a number appended. A net
    # whose loads all move is buffered at its driver's side, since
    # insert_buffer given a single load pin left the new cell's arcs out of
    # the timing graph.
    if {[llength $loads] == [llength [$net getITerms]] - 1} {
      set load_args {}
    } else {
      set load_args [list -load_pins $loads]
    }
    set inst [sta::sta_to_db_inst [insert_buffer -net $net_name {*}$load_args \
      -buffer_cell $buffer_cell -location [list $bx $by] -buffer_name $name -net_name ${name}_net]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "$tag: no buffer was inserted on $net_name"
    }
    lappend added $inst
    dict set touched $net_name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "%s: %s placed at (%.2f, %.2f) um" $tag [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  check_placement
  return [list $added $touched]
}
