# core and bus clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
