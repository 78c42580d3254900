source flow/settings/floorplan.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib [concat [set ::env([string toupper $corner]_LIB_FILES)] $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_route.odb

# Parasitics come from the routed metal with the platform's extraction
# rules, which hold one model for every corner. The functional sessions
# write the corner's SPEF and time from it.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/uoq_$corner.spef
  read_spef $::env(RESULTS_DIR)/uoq_$corner.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc -map_hpins $::env(RESULTS_DIR)/uoq_$mode.sdc
}

set report $::env(REPORTS_DIR)/timing_${mode}_$corner.rpt
tee -file $report [list puts "mode $mode, corner $corner, parasitics extracted from the routed metal"]
tee -file $report -append {report_worst_slack -max}
tee -file $report -append report_wns
tee -file $report -append report_tns
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -min}
tee -file $report -append report_clock_skew
tee -file $report -append report_clock_latency
foreach clock {core_clk cfg_clk} {
  tee -file $report -append [list puts "$clock mean arrival [mean_clock_arrival $clock]"]
}

set paths $::env(REPORTS_DIR)/timing_${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} >> $paths
report_checks -path_delay max -group_path_count 50 -format end >> $paths
report_checks -path_delay min -group_path_count 50 -format end >> $paths
if {$mode eq "func"} {
  report_checks -path_delay min_max -from [get_ports alloc_stall] -fields {slew capacitance fanout} \
    > $::env(REPORTS_DIR)/timing_${mode}_${corner}_alloc_stall.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/timing_${mode}_${corner}_electrical.rpt
