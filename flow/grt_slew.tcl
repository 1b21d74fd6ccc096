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

# A repeater's own net can still be slow, so the step runs again on the
# nets that remain over the limit, up to GRT_SLEW_PASSES times.
set total 0
for {set pass 1} {$pass <= $::env(GRT_SLEW_PASSES)} {incr pass} {
  set before [repeater_slow_pins $::env(GRT_SLEW_LIMIT)]
  repeater_report "grt slew pass $pass" $before
  if {![dict size $before]} break
  # The new nets are globally routed incrementally, with the router's stop
  # on congestion turned off; an overflow is marked in the database and
  # judged by `make grt-overflow`. The router's warning is reported.
  global_route -start_incremental
  repeater_insert $before $::env(GRT_SLEW_BUFFER) grt_slew_buffer_$pass "grt slew pass $pass"
  tee -variable route_output {global_route -end_incremental -allow_congestion}
  if {[string match "*GRT-0115*" $route_output]} {
    puts "grt slew: pass $pass ends with the router's congestion warning (GRT-0115)"
  }
  estimate_parasitics -global_routing
  incr total [dict size $before]
}
write_guides $::env(RESULTS_DIR)/route.guide
puts "grt slew: $total repeaters in [expr {$pass - 1}] passes"
