create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
