# Macro pins all sit on one long edge (M4). In each pair the left macro is
# mirrored (MY) so that both pin edges face the shared channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_index {inst} {
  regexp {(\d+)(?:_(\d+))?\.} [$inst getName] -> first second
  if {$second eq ""} {
    return [format "%03d" $first]
  }
  # setup store: both buffers of one edge form a pair
  return [format "%03d%03d" $second $first]
}

proc sorted_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [macro_index $inst] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

# west to east: banks 0 to 7, setup store, banks 8 to 15
set banks [sorted_macros fakeram7_256x32]
set store [sorted_macros fakeram_256x64]
if {[llength $banks] != 16 || [llength $store] != 6} {
  error "macros: expected 16 fakeram7_256x32 and 6 fakeram_256x64, found [llength $banks] and [llength $store]"
}
set row [concat [lrange $banks 0 7] $store [lrange $banks 8 15]]

# row width
set site [expr {round(0.054 * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_WIDTH) * $dbu / $site) * $site}]
set gap [expr {round($::env(MACRO_PAIR_GAP) * $dbu / $site) * $site}]
set row_width [expr {10 * $gap + 11 * $channel}]
foreach inst $row {
  incr row_width [[$inst getMaster] getWidth]
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
if {$row_width + 2 * $halo > [$core dx]} {
  error "macros: the row needs [expr {($row_width + 2 * $halo) / double($dbu)}] um and the core is [expr {[$core dx] / double($dbu)}] um wide"
}

# Centred, with y on a multiple of 2.16 um, which puts the M4 pins on tracks
# and keeps the rows whole above and below.
set height [[[lindex $row 0] getMaster] getHeight]
set y_grid [expr {round(2.16 * $dbu)}]
set y [expr {round(([$core yMin] + ([$core dy] - $height) / 2.0) / $y_grid) * $y_grid}]
set x [expr {[$core xMin] + ([$core dx] - $row_width) / 2 / $site * $site}]

# facing pairs
set gaps {}
foreach {left right} $row {
  place_macro -macro_name [$left getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY -exact
  set x [expr {$x + [[$left getMaster] getWidth] + $channel}]
  place_macro -macro_name [$right getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
  set x [expr {$x + [[$right getMaster] getWidth]}]
  lappend gaps $x
  set x [expr {$x + $gap}]
}

# halos, and no cells between pairs
foreach inst $row {
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach start [lrange $gaps 0 end-1] {
  odb::dbBlockage_create $block $start $y [expr {$start + $gap}] [expr {$y + $height}]
}
