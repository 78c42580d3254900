source flow/settings/floorplan.tcl
source flow/settings/place.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Each SRAM is charged with both clocks toggling every cycle plus the 1.0 mW
# that sign-off adds, in place of the default activity.
foreach inst [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $::env(SRAM_POWER)
}

set reports $::env(REPORTS_DIR)
tee -file $reports/ir_estimate.rpt report_power
foreach net {VDD VSS} {
  tee -file $reports/ir_estimate.rpt -append [list analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $reports/ir_estimate_$net.csv]
}
