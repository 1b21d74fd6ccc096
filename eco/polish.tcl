# Slew that the route of the ECO left over its limit, mended by flavour swaps
# that move no wire: on the filled database (eco/finish.tcl), with the
# flow's extraction of it, each net that has a pin over ECO_POLISH_SLEW ps
# (its driver's output included) gets a faster flavour of its driver's own
# cell, the first that brings the net under that figure without a new
# hold endpoint below zero or setup below zero. Rerouted nets get their wires
# only at the route, so a new repeater that drives a long net, or a held net
# that gained a neighbour, is first seen here. Registers and clock gates keep
# their cells (eco/sizing.tcl).
# With ECO_POLISH_WIDEN = 1, a driver that no flavour mends is given a larger
# drive (eco/sizing.tcl); a cell of another name, even of the same width,
# has other pin shapes, so it is legalised with every other cell locked, and
# its nets lose their wires: the database is then written as ECO_POLISH_EDIT,
# with its DEF and the nets to route in ECO_POLISH_NETS, for another route
# round (eco/eco.mk). Otherwise, and when nothing was widened, the database is
# written as ECO_OUTPUT and ECO_POLISH_NETS is left empty.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] sizing.tcl]
read_db $::env(ECO_FILLED)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_FILLED_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set limit $::env(ECO_POLISH_SLEW)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# worst slew over every pin of a net, its driver's output included
proc polish_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc hold_misses {} {
  set misses 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} {
      incr misses
    }
  }
  return $misses
}

set slow {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set slew [polish_net_slew $net]
  if {$slew > $limit} {
    lappend slow [list $net $slew]
  }
}
set misses_before [hold_misses]
puts [format "eco polish before: %d nets over %g ps, %d hold endpoints below zero, setup %.1f ps" \
  [llength $slow] $limit $misses_before [sta::worst_slack -max]]

set swapped 0
set left 0
set widened {}
set fillers_removed 0
foreach entry [lsort -real -decreasing -index 1 $slow] {
  lassign $entry net slew
  set driver [sizing_driver $net]
  if {![sizing_sizeable $driver]} {
    puts [format "eco polish: %s at %.1f ps is left, its driver keeps its cell" [$net getName] $slew]
    incr left
    continue
  }
  set inst [$driver getInst]
  set original [$inst getMaster]
  set rank [sizing_flavour_rank $original]
  set candidates {}
  foreach candidate [sizing_like_masters $original] {
    lassign $candidate master width candidate_rank
    if {[sizing_footprint $master] eq [sizing_footprint $original] && $candidate_rank > $rank} {
      lappend candidates [list $master $candidate_rank]
    }
  }
  set kept ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set master [lindex $candidate 0]
    sizing_swap $inst $master
    if {[polish_net_slew $net] <= $limit && [sta::worst_slack -max] >= 0 && [hold_misses] <= $misses_before} {
      set kept $master
      break
    }
  }
  if {$kept eq "" && $::env(ECO_POLISH_WIDEN)} {
    sizing_swap $inst $original
    if {!$fillers_removed} {
      remove_fillers
      set fillers_removed 1
    }
    set kept [sizing_stronger_driver $inst $net $limit]
    if {$kept ne "" && ([sta::worst_slack -max] < 0 || [hold_misses] > $misses_before)} {
      sizing_swap $inst $original
      set kept ""
    }
    if {$kept ne "" && [sizing_footprint $kept] ne [sizing_footprint $original]} {
      lappend widened $inst
    }
  }
  if {$kept eq ""} {
    sizing_swap $inst $original
    puts [format "eco polish: %s at %.1f ps is left, no faster or larger %s mends it" [$net getName] $slew [$original getName]]
    incr left
  } else {
    puts [format "eco polish: %s %.1f -> %.1f ps, %s %s -> %s" [$net getName] $slew [polish_net_slew $net] \
      [$inst getName] [$original getName] [$kept getName]]
    incr swapped
  }
}
puts [format "eco polish: %d drivers swapped (%d widened), %d nets left, %d hold endpoints below zero, setup %.1f ps" \
  $swapped [llength $widened] $left [hold_misses] [sta::worst_slack -max]]

set nets [open $::env(ECO_POLISH_NETS) w]
if {[llength $widened]} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  sizing_legalise $widened
  set changed $widened
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getLocation] ne [dict get $places [$inst getName]]
        && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    puts $nets $name
  }
  close $nets
  puts "eco polish: [llength $changed] cells widened or moved, [dict size $touched] nets to route again"
  write_db $::env(ECO_POLISH_EDIT)
  write_def $::env(ECO_POLISH_EDIT_DEF)
} else {
  close $nets
  if {$fillers_removed} {
    filler_placement $::env(FILL_CELLS)
  }
  write_db $::env(ECO_OUTPUT)
}
