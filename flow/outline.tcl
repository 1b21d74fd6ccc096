# Flops that are swapped for scan flops after the floorplan count at their
# scan twin's size, so that the starting utilisation holds with scan in.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> size suffix] && ![string match $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    set master [$db findMaster SDFHx${size}_$suffix]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# core on the site and row grid
set site_width 0.054
set row_height 0.270
set core_area [expr {$area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
set width [expr {sqrt($core_area * $::env(FLOORPLAN_ASPECT_RATIO))}]
set height [expr {$core_area / $width}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / (2 * $row_height)) * 2 * $row_height}]

set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: %.0f um2 of cells and macros, core %.3f x %.3f um" $area $width $height]
