# Driver sizing of the ECO revision: a faster flavour or a larger drive of
# the same function for slew, a slower or smaller one for hold.

# worst slew over a net's data input pins, macro pins included
proc sizing_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# flavour rank: R 0, L 1, SL 2
# a cell's name without its threshold-voltage flavour: the flavours of one
# name share their layout and pin shapes, and cells of another name do not,
# even of the same width (BUFx4f and BUFx5 both take six sites)
proc sizing_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} stem
  return $stem
}

proc sizing_flavour_rank {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  return [dict get {R 0 L 1 SL 2} $flavour]
}

# cells of the same function and pins as master, without the flow's barred
# cells: a list of {master width rank}
proc sizing_like_masters {master} {
  set pattern {^(.+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern [$master getName] -> family]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp $pattern $name -> other_family]} continue
      if {$other_family ne $family} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set barred 0
      foreach barred_pattern $::env(DONT_USE_CELLS) {
        if {[string match $barred_pattern $name]} {
          set barred 1
        }
      }
      if {$barred || [get_lib_cells -quiet */$name] eq ""} continue
      lappend found [list $other [$other getWidth] [sizing_flavour_rank $other]]
    }
  }
  return $found
}

proc sizing_swap {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# A register, clock gate or macro keeps its cell, so that the clock tree's
# sinks stay as they are.
proc sizing_sizeable {iterm} {
  if {$iterm eq ""} {
    return 0
  }
  set inst [$iterm getInst]
  if {![info exists ::sizing_registers]} {
    set ::sizing_registers [dict create]
    foreach register [all_registers -cells] {
      dict set ::sizing_registers [[sta::sta_to_db_inst $register] getName] 1
    }
  }
  return [expr {![$inst isBlock] && ![dict exists $::sizing_registers [$inst getName]]
    && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc sizing_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Gives the driver of net the first cell, in this order, that brings every
# pin of net to limit without taking one of the driver's input nets over
# limit or over its slew before: a faster flavour of the same size, then
# larger drives, narrowest and slowest flavour first. Returns the master kept,
# or "" with the driver as it was.
proc sizing_stronger_driver {inst net limit} {
  set original [$inst getMaster]
  set width [$original getWidth]
  set rank [sizing_flavour_rank $original]
  set upstream {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend upstream [list [$iterm getNet] [sizing_net_slew [$iterm getNet]]]
    }
  }
  set candidates {}
  foreach candidate [sizing_like_masters $original] {
    lassign $candidate master candidate_width candidate_rank
    if {$candidate_width < $width || ($candidate_width == $width && $candidate_rank <= $rank)} continue
    lappend candidates [list $master [expr {$candidate_width != $width}] $candidate_width $candidate_rank]
  }
  foreach candidate [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $candidates]]] {
    set master [lindex $candidate 0]
    sizing_swap $inst $master
    set ok [expr {[sizing_net_slew $net] <= $limit}]
    foreach pair $upstream {
      lassign $pair input before
      if {[sizing_net_slew $input] > max($limit, $before)} {
        set ok 0
      }
    }
    if {$ok} {
      return $master
    }
  }
  sizing_swap $inst $original
  return ""
}

# legalises the given cells, with every other placed cell locked
proc sizing_legalise {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
