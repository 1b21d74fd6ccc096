source constraints/clocks_func.sdc

# test controls held off
set_case_analysis 0 [get_ports scan_mode] ;# functional mode keeps the reset synchronisers in the path
set_case_analysis 0 [get_ports scan_en] ;# shift and its enable change are timed in the shift mode

source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc

# hold across the register crossing
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk] ;# asynchronous clocks, so no common edge
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk] ;# asynchronous clocks, so no common edge
