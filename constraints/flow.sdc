# Functional timing with scan_en and scan_mode left free, so that placement and
# the repairs also see the shift paths and give them hold buffers.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc

# In the shift mode scan_mode bypasses the reset synchroniser and the tester
# drives rst_n against clk's mean arrival, like the other core inputs. Its hold
# is timed here as the shift mode times it, so that the repairs cover it. The
# functional mode cuts that hold, since rst_n is asynchronous there.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# The flow rebuilds every flop as a scan flop after this file is first read,
# which would drop the registers that the crossing bounds name. Here they
# name the clocks instead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] ;# request toggle, held address and write data into the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# asynchronous in func, one clock per capture cycle in shift
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] ;# acknowledge toggle, core reset notice and held read data back to the bus
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# asynchronous in func, one clock per capture cycle in shift

# The scan controls carry a delay on each clock. Their pairings of one clock's
# delay with the other clock's registers would fall under the bounds above.
set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks hclk] ;# scan control delay on clk, paired with hclk registers
set_false_path -from [get_clocks hclk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk] ;# scan control delay on hclk, paired with clk registers
