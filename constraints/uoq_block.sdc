# port loads and drivers
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# uoq_views.sdc sets without_port_drivers for the integration views
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so its arcs get twice the cell margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl

# core_clk
set outside [at_mean_arrival core_clk]

# decode
set_input_delay {*}$outside -min 0 [get_ports {dec_slot[*] dec_thread}]
set_input_delay {*}$outside -max $dec_in [get_ports {dec_slot[*] dec_thread}]
set_output_delay {*}$outside -min 0 [get_ports {dec_ready[*] dec_power_down[*]}]
set_output_delay {*}$outside -max $dec_out [get_ports {dec_ready[*] dec_power_down[*]}]

# redirect
set_input_delay {*}$outside -min 0 [get_ports {redirect_valid redirect_thread}]
set_input_delay {*}$outside -max $redirect_in [get_ports {redirect_valid redirect_thread}]

# allocation
set_input_delay {*}$outside -min 0 [get_ports alloc_stall]
set_input_delay {*}$outside -max $alloc_in [get_ports alloc_stall]
set_output_delay {*}$outside -min 0 [get_ports {alloc_slot[*]}]
set_output_delay {*}$outside -max $alloc_out [get_ports {alloc_slot[*]}]

# scan chains 0 to 15
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -min 0 [get_ports $scan_inputs]
set_input_delay {*}$outside -max 5000 [get_ports $scan_inputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_output_delay {*}$outside -max 5000 [get_ports $scan_outputs]

# cfg_clk
set outside [at_mean_arrival cfg_clk]

# register port
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]

# scan chain 16
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[16]}]

# resets
# Both resets are asynchronous to the clocks and enter through their own
# three-flop synchronizers, so each is bounded by one core_clk period instead
# of being timed against a clock edge. The input delay of 0 only names the
# domain, so that the timer counts these paths as constrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings
# Requests, read data and the port's reset cross between the asynchronous
# clocks beside two-flop synchronizers. One core_clk period bounds each path,
# so the data has settled before the synchronized request or acknowledge that
# qualifies it is used, and a hold check between the clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
