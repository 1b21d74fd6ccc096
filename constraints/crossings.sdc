# The register bridge carries every path between the clk and hclk registers.
# Each direction is bounded, so that a toggle and the bus that it qualifies
# settle within one core cycle. The bounds start at registers, so that scan_en,
# which has a delay on each clock, keeps its own budget into both domains. Each
# mode cuts hold across the crossing, with its own reason.
set bus_registers [all_registers -clock hclk]
set core_registers [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from $bus_registers -to [get_clocks clk] ;# request toggle, held address and write data into the core
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks hclk] ;# acknowledge toggle, core reset notice and held read data back to the bus
