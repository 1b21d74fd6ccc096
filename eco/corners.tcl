# Finds the corner-spacing violations that the ECO's routed nets make with
# held wiring, for another route round. The router holds its nets off the
# held special wiring but not to corner spacing, which its checker does not
# measure against special wiring; the router's own checker sees them once
# every net is regular wiring again, as here. The next round routes both
# nets of each such violation, so that the router sees the two together.
#
# Inputs (environment): ECO_CORNERS_DB, the filled database of the last
# round; ECO_CORNERS_ROUTED, every net that the ECO's router routed so far,
# one a line; ECO_CHECK_GCELL, the checker's grid in um. Outputs:
# ECO_CORNERS_NETS, the nets of each violation that names a routed net, one
# a line (empty if none); ECO_CORNERS_OUT and ECO_CORNERS_DEF, the database
# without fill and its DEF. A violation between nets that the ECO did not
# route is the base's and is counted, not routed again.

read_db $::env(ECO_CORNERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed [dict create]
set file [open $::env(ECO_CORNERS_ROUTED)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $file
if {[dict size $routed] == 0} {
  error "eco corners: no routed nets in $::env(ECO_CORNERS_ROUTED)"
}

# the database of the next round, without fill, and its DEF for the wires'
# patches, written before the checker's grid is set
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(ECO_CORNERS_OUT)
write_def $::env(ECO_CORNERS_DEF)

# The checker on the whole die, on a coarser grid than the route's, which
# checks it in about a minute at 8 threads.
set step [expr {int($::env(ECO_CHECK_GCELL) * $dbu)}]
set grid [$block getGCellGrid]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report $::env(ECO_CORNERS_OUT).drc.rpt
drt::check_drc -output_file $report -marker_name eco_corners

set nets [dict create]
set found 0
set base 0
set type ""
set sources {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line - type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line - words]} {
    set sources {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $words] {
      lappend sources $name
    }
  } elseif {$type eq "Corner Spacing"
            && [regexp {bbox = .* on Layer (\S+)} $line - layer]} {
    set ours [lmap name $sources { if {[dict exists $routed $name]} { set name } else continue }]
    if {[llength $sources] == 0} {
      error "eco corners: a corner-spacing violation names no net: $line"
    }
    if {[llength $ours] == 0} {
      incr base
      continue
    }
    foreach name $sources {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco corners: no net $name in the database"
      }
      if {![$net isSpecial]} {
        dict set nets $name 1
      }
    }
    incr found
  }
}
close $file

set out [open $::env(ECO_CORNERS_NETS) w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
puts "eco corners: $found corner-spacing violations on the ECO's routed nets, [dict size $nets] nets to route again; $base between other nets"
