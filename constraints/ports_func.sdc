source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# geometry setup link
set_input_delay {*}$core_clock -max 450 [get_ports {gs_valid gs_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {gs_valid gs_data[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports gs_ready]
set_output_delay {*}$core_clock -min 0 [get_ports gs_ready]

# rasterizer link
set_input_delay {*}$core_clock -max 400 [get_ports rs_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rs_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {rs_valid rs_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {rs_valid rs_data[*]}]

# AHB-Lite, with hresetn as a synchronous input
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max 1000 $ahb_inputs
set_input_delay {*}$bus_clock -min 0 $ahb_inputs
set_output_delay {*}$bus_clock -max 1000 $ahb_outputs
set_output_delay {*}$bus_clock -min 0 $ahb_outputs

# scan, chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 300 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$bus_clock -max 600 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$bus_clock -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 300 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 300 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$bus_clock -max 600 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 600 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[7]}]

# core reset
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous assertion, released through the reset synchroniser
set_false_path -hold -from [get_ports rst_n] ;# asynchronous input with no launching clock to hold against
