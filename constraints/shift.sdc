source constraints/clocks_shift.sdc

set_case_analysis 1 [get_ports scan_mode] ;# shift runs with the reset synchronisers bypassed

source constraints/environment.sdc
source constraints/ports_shift.sdc
source constraints/crossings.sdc

# The tester pulses clk and hclk in separate capture cycles (integration notes,
# section Test). In a shift cycle scan_en selects every flop's scan input and no
# chain mixes the clocks. No edge of one clock therefore captures what the other
# launched at the same edge, so hold across the crossing is cut.
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk] ;# one clock per capture cycle
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk] ;# one clock per capture cycle
