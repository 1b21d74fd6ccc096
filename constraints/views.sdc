# Functional timing for the block's own timing models. There is no driving
# cell at the inputs, since the model would count it into every arc, and no
# port delay, since the model's arcs stand between the ports and the registers.
source constraints/clocks_func.sdc

# test controls held off
set_case_analysis 0 [get_ports scan_mode] ;# functional mode keeps the reset synchronisers in the path
set_case_analysis 0 [get_ports scan_en] ;# shift is timed only in the shift mode

set_max_transition 100 [current_design]

source constraints/crossings.sdc

# hold across the register crossing
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk] ;# asynchronous clocks, so no common edge
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk] ;# asynchronous clocks, so no common edge
