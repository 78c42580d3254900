# a clock-gate pattern that matches no gate, on the floorplan's netlist
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set ::env(CLOCK_GATE_VT) {u_bundle.g_slot*.u_missing.u_cell ICGx2_ASAP7_75t_SL}
if {![catch {source flow/gate_vt.tcl} message]} {
  puts "gate_vt passed a pattern that matches no clock gate"
  exit 1
}
puts "gate_vt stopped: $message"
