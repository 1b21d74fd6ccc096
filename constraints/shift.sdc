source constraints/clocks_shift.sdc

set_case_analysis 1 [get_ports scan_mode] ;# shift runs with the reset synchronisers bypassed

source constraints/environment.sdc
source constraints/ports_shift.sdc
source constraints/crossings.sdc
