source flow/settings/floorplan.tcl
source flow/settings/place.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set_dont_use $::env(DONT_USE_CELLS)

# wire RC from the platform, clock wires as M5
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# global placement
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven \
    -routability_target_rc_metric $::env(GPL_ROUTABILITY_TARGET_RC)
}
source flow/sram_gates.tcl

# The parent drives one port buffer beside each data input pin. Timing-driven
# placement may rebuffer a port net and move its buffer far from the pin,
# which the pin's capacitance and its timing model then carry, so a layout
# may keep those nets as they are.
set data_input_nets [get_nets -of_objects [get_ports -filter "direction == input" {dec_* redirect_* reg_*}]]
if {$::env(KEEP_PORT_NETS)} {
  set_dont_touch $data_input_nets
}
global_placement {*}$placement_options
if {$::env(KEEP_PORT_NETS)} {
  unset_dont_touch $data_input_nets
}

source flow/spare_cells.tcl
source flow/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
if {!$::env(DONT_BUFFER_PORTS)} {
  buffer_ports -buffer_cell $::env(PORT_BUFFER)
}
if {$::env(KEEP_PORT_NETS)} {
  set data_input_nets [get_nets -of_objects [get_ports -filter "direction == input" {dec_* redirect_* reg_*}]]
  set_dont_touch $data_input_nets
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $data_input_nets -filter "direction == input"]]
}

# The functional SDC holds scan_en at 0, and repair leaves a net under case
# analysis unbuffered, so the case is lifted while repair builds its tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# Setup repair adds no SLVT cell. Synthesis alone spends them, so the share
# stays under the quarter of instances that the specification allows.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
repair_timing -setup
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement

# slow-corner timing with ideal clocks
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
tee -file $reports/3_place_summary.rpt report_design_area
tee -file $reports/3_place_summary.rpt -append report_wns
tee -file $reports/3_place_summary.rpt -append report_tns
set instances 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
tee -file $reports/3_place_summary.rpt -append \
  [list puts [format "instances %d, SLVT %d (%.1f %%)" $instances $slvt [expr {100.0 * $slvt / $instances}]]]
tee -file $reports/3_place_spares.rpt -append [list puts [spare_share]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/3_place_worst.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $reports/3_place_paths.rpt
report_checks -path_delay max -from [get_ports alloc_stall] -fields {slew capacitance fanout} > $reports/3_place_alloc_stall.rpt
report_checks -path_delay max -from [get_ports alloc_stall] -format end -group_path_count 20 >> $reports/3_place_alloc_stall.rpt
foreach group {core_clk cfg_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end > $reports/3_place_$group.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# The stage fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal placement or an unconnected supply. Scan inputs are
# left out of the endpoints, since scan_en holds them idle in this mode, and
# so are synchronizer first stages, whose asynchronous inputs only a
# set_max_delay bounds.
set problems {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend problems "constraint: $line"
  }
}
tee -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set file [open $reports/3_place_unconstrained.rpt w]
puts -nonewline $file $unconstrained
close $file
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]
      && ![regexp $::env(SCAN_SYNC_FIRST_STAGE) [file dirname $pin]]} {
    lappend problems "unconstrained endpoint: $pin"
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}
if {[catch {check_placement} message]} {
  lappend problems "placement: $message"
}
foreach problem $problems {
  puts "place check: $problem"
}
if {[llength $problems]} {
  error "place: [llength $problems] problems"
}
