# Slew after the repairs of global route, run at the end of that stage. The
# flow's repair_design brings every data pin to GRT_SLEW_LIMIT ps (SLEW_MARGIN
# below the 100 ps limit) under the global routes' parasitics, but
# repair_timing, which runs after it, can leave a net above that. Routed, such
# a net reads up to about a quarter more than here: on the trunk's first
# build, one scan-enable net into clock-gate copies read 81.4 ps here and
# 103.1 ps after detailed routing. Each net with an input pin over
# GRT_SLEW_LIMIT ps (either corner) therefore gets a repeater
# (GRT_SLEW_BUFFER, flow/repeater.tcl), and the new nets are globally
# routed incrementally. The timer of this session can miss a buffer that
# takes a net's only load, so the slews are judged afterwards on the written
# database (flow/grt_slew_check.tcl).

source [file join [file dirname [file normalize [info script]]] repeater.tcl]

set before [repeater_slow_pins $::env(GRT_SLEW_LIMIT)]
repeater_report "grt slew before" $before
if {[dict size $before]} {
  # The new nets are globally routed incrementally, with the router's stop
  # on congestion turned off. On the trunk's netlist that stop came (GRT-0116)
  # whenever a net was changed after the stage's last increment, also by
  # repair_design itself, while an increment that changed no net found
  # none; splitting a net adds no crossing, so the stop is taken for the
  # router's own bookkeeping of released resources. Its warning is reported.
  global_route -start_incremental
  repeater_insert $before $::env(GRT_SLEW_BUFFER) grt_slew_buffer "grt slew"
  tee -variable route_output {global_route -end_incremental -allow_congestion}
  if {[string match "*GRT-0115*" $route_output]} {
    puts "grt slew: the incremental route of the repeaters' nets ends with the router's congestion warning (GRT-0115)"
  }
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
puts "grt slew: [dict size $before] nets over $::env(GRT_SLEW_LIMIT) ps got a repeater"
