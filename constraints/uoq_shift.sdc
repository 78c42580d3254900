# the speed grade's period, for the bounds of the resets and crossings
source [file join [file dirname [info script]] uoq_grades.sdc]

# clocks, both at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en high selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] uoq_block.sdc]

# functional ports
# The decode, allocation, redirect and register ports are held idle by the
# tester while the chains shift, and the functional mode times them.
set_false_path -from [get_ports {dec_slot[*] dec_thread alloc_stall redirect_valid redirect_thread}]
set_false_path -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_false_path -to [get_ports {dec_ready[*] dec_power_down[*] alloc_slot[*] reg_ack reg_rdata[*]}]
