# Each change is judged by the timer, on the base sign-off run's extracted
# wires (max RC at the slow corner, min RC at the fast), before it is kept.
# Registers and clock gates keep their cells, so that the frozen tree keeps
# its sinks (eco/sizing.tcl); the repeaters are
# the flow's own (flow/repeater.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_REPEATER)
source [file join [file dirname [file normalize [info script]]] sizing.tcl]
read_db $::env(ECO_START)
# each corner on signoff's own extraction for it
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set slew_target $::env(ECO_SLEW_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slow_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set slew [sizing_net_slew $net]
    if {$slew > $limit} {
      lappend nets [list $net $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $nets]
}

proc hold_misses {limit} {
  set misses {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend misses [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $misses]
}

proc summary {tag} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts [format "eco %s: %d nets over %g ps, %d hold endpoints under %g ps" $tag \
    [llength [slow_nets $::slew_target]] $::slew_target [llength [hold_misses $::hold_target]] $::hold_target]
}

set resized [dict create]
proc resize {inst master} {
  set name [$inst getName]
  if {![dict exists $::resized $name]} {
    dict set ::resized $name [[$inst getMaster] getName]
  }
  sizing_swap $inst $master
}

proc restore {inst master} {
  resize $inst $master
  if {[dict get $::resized [$inst getName]] eq [$master getName]} {
    dict unset ::resized [$inst getName]
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# resized cells whose new cell has other pin shapes: a cell of another name,
# whatever its width (eco/sizing.tcl, sizing_footprint)
proc widened {} {
  set found {}
  dict for {name before} $::resized {
    set inst [[ord::get_db_block] findInst $name]
    if {[sizing_footprint [$inst getMaster]] ne [sizing_footprint [[ord::get_db] findMaster $before]]} {
      lappend found $inst
    }
  }
  return $found
}

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

summary before
set slow_before [slow_nets $slew_target]
foreach entry $slow_before {
  lassign $entry net slew
  set driver [sizing_driver $net]
  set cell [expr {$driver eq "" ? "a port" : [[[$driver getInst] getMaster] getName]}]
  puts [format "eco slew before: %s at %.1f ps, driven by %s, %d loads" [$net getName] $slew $cell [expr {[llength [$net getITerms]] - 1}]]
}
foreach entry [hold_misses $hold_target] {
  lassign $entry pin slack
  puts [format "eco hold before: %s at %.1f ps" [get_full_name $pin] $slack]
}

remove_fillers

# 1. slew: a stronger driver of the same function, same footprint first
set repeater_nets [dict create]
foreach entry $slow_before {
  set net [lindex $entry 0]
  set slew [sizing_net_slew $net]
  if {$slew <= $slew_target} continue
  set driver [sizing_driver $net]
  if {![sizing_sizeable $driver]} {
    dict set repeater_nets [$net getName] 1
    continue
  }
  set inst [$driver getInst]
  set original [$inst getMaster]
  set kept [sizing_stronger_driver $inst $net $slew_target]
  if {$kept eq ""} {
    dict set repeater_nets [$net getName] 1
    puts [format "eco slew: %s stays at %.1f ps with every stronger %s, a repeater follows" [$net getName] $slew [$original getName]]
  } else {
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] [$original getName]
    }
    puts [format "eco slew: %s %.1f -> %.1f ps, %s %s -> %s" [$net getName] $slew [sizing_net_slew $net] \
      [$inst getName] [$original getName] [$kept getName]]
  }
}

sizing_legalise [widened]

# repeaters, for what sizing could not mend
set added {}
set touched [dict create]
if {[dict size $repeater_nets]} {
  set pins [dict create]
  foreach net_name [dict keys $repeater_nets] {
    set entries {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $slew_target} {
        lappend entries [list $iterm $slew]
      }
    }
    if {[llength $entries]} {
      dict set pins $net_name $entries
    }
  }
  lassign [repeater_insert $pins $::env(ECO_SLEW_BUFFER) eco_slew_buffer "eco slew"] added touched
}

# 2. hold: a slower last stage, else a hold buffer in front of the endpoint
set hold_buffers {}
foreach entry [hold_misses $hold_target] {
  lassign $entry pin slack
  set slack [get_property $pin slack_min]
  if {$slack >= $hold_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [sizing_driver $net]
  set mended 0
  if {[sizing_sizeable $driver]} {
    set inst [$driver getInst]
    set original [$inst getMaster]
    set width [$original getWidth]
    set rank [sizing_flavour_rank $original]
    set setup_before [sta::worst_slack -corner slow -max]
    set candidates {}
    foreach candidate [sizing_like_masters $original] {
      lassign $candidate master candidate_width candidate_rank
      if {$candidate_width > $width || ($candidate_width == $width && $candidate_rank >= $rank)} continue
      lappend candidates [list $master [expr {$candidate_width != $width}] [expr {-$candidate_width}] $candidate_rank]
    }
    foreach candidate [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $candidates]]] {
      resize $inst [lindex $candidate 0]
      set setup [sta::worst_slack -corner slow -max]
      if {[get_property $pin slack_min] >= $hold_target && [sizing_net_slew $net] <= $slew_target
          && $setup >= min($setup_floor, $setup_before) && [get_property $pin slack_max] >= $setup_floor} {
        set mended 1
        puts [format "eco hold: %s %.1f -> %.1f ps, %s %s -> %s" [get_full_name $pin] $slack \
          [get_property $pin slack_min] [$inst getName] [$original getName] [[lindex $candidate 0] getName]]
        break
      }
    }
    if {!$mended} {
      restore $inst $original
    }
  }
  # A hold buffer adds about ECO_HOLD_BUFFER_DELAY ps at SS, which the
  # endpoint's setup must keep.
  if {!$mended && [get_property $pin slack_max] < $setup_floor + $::env(ECO_HOLD_BUFFER_DELAY)} {
    puts [format "eco hold: %s at %.1f ps is left, its setup slack of %.1f ps has no room for a hold buffer" \
      [get_full_name $pin] $slack [get_property $pin slack_max]]
    continue
  }
  if {!$mended} {
    lassign [$iterm getAvgXY] - x y
    set new [insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $::env(ECO_HOLD_BUFFER) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_hold -net_name eco_hold_net]
    set new [sta::sta_to_db_inst $new]
    lappend hold_buffers $new
    dict set touched [$net getName] 1
    foreach new_iterm [$new getITerms] {
      if {[$new_iterm getNet] ne "NULL" && [[$new_iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$new_iterm getNet] getName] 1
      }
    }
    puts [format "eco hold: %s at %.1f ps, hold buffer %s" [get_full_name $pin] $slack [$new getName]]
  }
}

sizing_legalise [concat [widened] $hold_buffers]

# nets whose pins changed shape or moved are routed again
set moved 0
set changed [widened]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getLocation] ne [dict get $start_places [$inst getName]]} {
    incr moved
    lappend changed $inst
  }
}
foreach inst [concat $changed $added $hold_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net_name [dict keys $touched] {
  destroy_wires [$block findNet $net_name]
}
puts [format "eco: %d cells resized (%d to another footprint), %d repeaters, %d hold buffers, %d cells of the start moved, %d nets rewired" \
  [dict size $resized] [llength [widened]] [llength $added] [llength $hold_buffers] $moved [dict size $touched]]

# the nets without wires, which the router alone routes
set routed [open $::env(ECO_ROUTED_NETS) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $routed [$net getName]
  incr count
}
close $routed
puts "eco: $count nets left to the router"
write_db $::env(ECO_EDIT)
write_def $::env(ECO_EDIT_DEF)
