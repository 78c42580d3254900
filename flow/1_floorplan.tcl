source flow/settings/floorplan.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization of this netlist in the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %s" \
  $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]
puts [format "floorplan: starting utilization %.2f %%, aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA)

source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macro_placement.tcl

source flow/pin_placement.tcl

# taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]

source flow/power_grid.tcl
source flow/tie_cells.tcl
source flow/scan_swap.tcl
source flow/gate_vt.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
