# Slew misses that flavour swaps leave on the routed block are mended by a
# repeater on the routed database. For each net with an input pin over
# ECO_SLEW_LIMIT ps (the flow's extraction, either corner), a buffer
# (ECO_BUFFER) goes halfway between the net's driver and the centroid of its
# slow pins, and takes every load that lies nearer that centroid than the
# driver. Only the new buffer is legalised; every other cell stays where it
# is. Global and detailed routing then run incrementally: the wires of the
# split net and of the new one are rebuilt, and those of every other net stay,
# except that a net whose pin the detailed router finds without an access
# point (DRT-1231) loses its wires and is routed again, up to
# ECO_ROUTE_ATTEMPTS times. The detailed router's passes are numbered from 0
# to ECO_ROUTE_END_ITERATION. The filler cells are removed before and placed
# again after. The
# block is then extracted again and the slow pins are reported; the stage
# fails if a net is left open or the router leaves a marker on a net that it
# rebuilt.
# Where no pin is over the limit, the database is written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set limit $::env(ECO_SLEW_LIMIT)
set buffer_cell $::env(ECO_BUFFER)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] repeater.tcl]

set before [repeater_slow_pins $limit]
repeater_report "eco buffer before" $before
if {![dict size $before]} {
  puts "eco buffer: no pin over $limit ps, database unchanged"
  write_db $::env(ECO_OUTPUT)
  exit
}

remove_fillers
global_route -start_incremental

lassign [repeater_insert $before $buffer_cell eco_slew_buffer "eco buffer"] added touched

proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# a pin named as the router prints it, with or without escapes
proc find_iterm {name} {
  set slash [string last / $name]
  set term [string range $name [expr {$slash + 1}] end]
  foreach inst_name [list [string range $name 0 [expr {$slash - 1}]] \
      [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term]
    }
  }
  return NULL
}

foreach net_name [dict keys $touched] {
  destroy_wires [$block findNet $net_name]
}

# each routed net's wire length and entry count, to tell afterwards which
# wires the router changed
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] "[$wire length] [$wire count]"
    }
  }
  return $signatures
}
set wires_before [wire_signatures]
puts "eco buffer: [llength $added] buffers, [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
# The router's error carries only its number; the pins are read from the
# router's output, which tee keeps.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_output [list detailed_route {*}$route_args]} message]} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || $message ne "DRT-1231" || ![llength $pins]} {
    error "eco buffer: detailed route failed: $message"
  }
  foreach {- pin} $pins {
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco buffer: detailed route stopped at $pin, which names no connected pin"
    }
    puts "eco buffer: attempt $attempt stopped at $pin without access point, its net [[$iterm getNet] getName] is routed again"
    destroy_wires [$iterm getNet]
  }
}

if {![design_is_routed]} {
  error "eco buffer: nets are left open"
}

# The router's own check also marks shapes of the untouched wiring as read
# back from the database, which its full run had left without a marker. A
# marker on a rebuilt net fails the stage; the others are counted.
if {![file readable $drc_report]} {
  error "eco buffer: no routing report $drc_report"
}
set markers 0
set on_touched {}
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:} $line]} {
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $touched $net_name]} {
        lappend on_touched $net_name
      }
    }
  }
}
close $file
if {$markers != [detailed_route_num_drvs]} {
  error "eco buffer: $drc_report lists $markers markers, the router counted [detailed_route_num_drvs]"
}
if {[llength $on_touched]} {
  error "eco buffer: routing markers on rebuilt nets: [lsort -unique $on_touched]"
}
set changed 0
set wires_after [wire_signatures]
dict for {net_name signature} $wires_before {
  if {![dict exists $wires_after $net_name] || [dict get $wires_after $net_name] ne $signature} {
    incr changed
  }
}
puts "eco buffer: $markers routing markers, none on a rebuilt net; wiring of $changed other nets changed by the router"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# the flow's extraction of the new wiring, for the report only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
set after [repeater_slow_pins $limit]
repeater_report "eco buffer after" $after
dict for {net_name entries} $before {
  foreach entry $entries {
    set iterm [lindex $entry 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "eco buffer: %s now %.1f ps" $name [get_property [sta::find_pin $name] slew_max]]
  }
}
foreach corner $::env(CORNERS) {
  puts [format "eco buffer after %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts "eco buffer: [llength $added] buffers inserted, [dict size $after] nets still over $limit ps"
write_db $::env(ECO_OUTPUT)
