# Functional timing with scan_en and scan_mode left free, so that placement and
# the repairs also see the shift paths and give them hold buffers.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc

# The flow rebuilds every flop as a scan flop after this file is first read,
# which would drop the registers that the crossing bounds name. Here they
# name the clocks instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] ;# request toggle, held address and write data into the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# no common edge, so hold has no meaning across this crossing
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] ;# acknowledge toggle, core reset notice and held read data back to the bus
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# no common edge, so hold has no meaning across this crossing

# The scan controls carry a delay on each clock. Their pairings of one clock's
# delay with the other clock's registers would fall under the bounds above.
set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks hclk] ;# scan control delay on clk, paired with hclk registers
set_false_path -from [get_clocks hclk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk] ;# scan control delay on hclk, paired with clk registers
