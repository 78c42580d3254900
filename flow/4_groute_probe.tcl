source flow/settings/place.tcl
source flow/settings/groute.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# The probe keeps a route with overflow, since the overflow map is what it is
# for.
set reports $::env(REPORTS_DIR)
tee -file $reports/4_groute_probe.rpt [list global_route -allow_congestion -verbose \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/4_groute_congestion.rpt]
tee -file $reports/4_groute_probe.rpt -append {
  report_wire_length -summary -global_route
}

estimate_parasitics -global_routing
tee -file $reports/4_groute_probe.rpt -append report_wns
tee -file $reports/4_groute_probe.rpt -append report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_groute_worst.rpt
write_guides $::env(RESULTS_DIR)/4_groute_probe.guide
