# the speed grade's period and budgets
source [file join [file dirname [info script]] uoq_grades.sdc]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en low selects the functional data of every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] uoq_block.sdc]

# scan ports
# The chains move only while scan_en is high, which the shift mode times, so
# scan data is cut here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
