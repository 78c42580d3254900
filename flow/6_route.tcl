source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach lib [concat $libs $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# global route
tee -file $reports/6_global_route.rpt [list global_route -verbose \
  -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/6_congestion.rpt]
estimate_parasitics -global_routing
tee -file $reports/6_global_route.rpt -append {report_worst_slack -max}
tee -file $reports/6_global_route.rpt -append report_wns
tee -file $reports/6_global_route.rpt -append report_tns
tee -file $reports/6_global_route.rpt -append {report_worst_slack -min}

# Repair on the global routes, with scan_en free as at the clock tree.
global_route -start_incremental
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
tee -file $reports/6_global_route_repaired.rpt \
  [list global_route -end_incremental -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
    -congestion_report_file $reports/6_congestion_repaired.rpt]
estimate_parasitics -global_routing

# The detailed router gets no route with overflow.
source $::env(ROUTE_OVERFLOW_TCL)
set overflow [route_overflow $reports/6_global_route_repaired.rpt]
puts "route: $overflow tracks of global route overflow after repair"
if {$overflow > 0} {
  error "route: $overflow tracks of global route overflow after repair"
}
write_guides $::env(RESULTS_DIR)/6_route.guide
tee -file $reports/6_global_route.rpt -append {report_worst_slack -max}
tee -file $reports/6_global_route.rpt -append report_wns
tee -file $reports/6_global_route.rpt -append report_tns
tee -file $reports/6_global_route.rpt -append {report_worst_slack -min}

# detailed route, the one step with more threads
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
set_thread_count $::env(PNR_THREADS)

# Repair on the extracted routes, where the router's own hook provides it.
# scan_en stays free, as at the global routes.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  source $::env(POST_DETAIL_ROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
}

# The netlist leaves out the fill, which has no function and no timing view.
write_verilog $::env(RESULTS_DIR)/final.v

# Fill cells carry only the supply rails, so they go in after routing, and
# the router then checks and mends what is left.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
set_thread_count $::env(PNR_THREADS)

# checks of the routed design
set file [open $reports/6_route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "route: 6_route_drc.rpt holds text that is no violation list"
}
set faults [check_wiring]
tee -file $reports/6_route_checks.rpt [list puts "router violations $violations"]
tee -file $reports/6_route_checks.rpt -append [list puts "wiring faults $faults"]

# ASAP7 has no antenna rules, so this count is zero by construction.
tee -file $reports/6_route_checks.rpt -append [list puts "antenna violations [check_antennas]"]

global_connect
set supplies {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supplies "$net: $message"
  }
}
tee -file $reports/6_route_checks.rpt -append [list puts "supply faults [llength $supplies] $supplies"]

# Database and DEF come before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/final.def
if {$violations > 0 || $faults > 0 || [llength $supplies] > 0} {
  error "route: $violations router violations, $faults wiring faults, [llength $supplies] supply faults"
}
