set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc span {centre half} {
  return [format "%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]]
}

# geometry setup, north
set_io_pin_constraint -pin_names {clk rst_n} -region top:[span $centre 3]
set_io_pin_constraint -pin_names [get_ports gs_*] -region top:*

# rasterizer, south centre
set_io_pin_constraint -pin_names [get_ports rs_*] -region bottom:[span $centre 30]

# AHB and scan, east
set_io_pin_constraint -pin_names [get_ports {h* scan_*}] -region right:*
