set block [ord::get_db_block]
set core [$block getCoreArea]
set track_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]

# placed, inside the core, on the M4 tracks, with a halo
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box yMin] % $track_pitch != 0} {
    error "macro $name has its M4 pins off the track grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    error "macro $name has no halo"
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# no macro within another's halo
foreach first $boxes {
  lassign $first name x1 y1 x2 y2 h1 v1 h2 v2
  foreach second $boxes {
    lassign $second other u1 w1 u2 w2
    if {$name ne $other && $h1 < $u2 && $u1 < $h2 && $v1 < $w2 && $w1 < $v2} {
      error "macro $other lies within the halo of $name"
    }
  }
}
puts "macros: [llength $boxes] placed and legal"
