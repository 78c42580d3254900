set corner $::env(VIEW_CORNER)
foreach lib [concat [set ::env([string toupper $corner]_LIB_FILES)] $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The integration views leave the port drivers out, since the parent times
# its own drivers into the block's pins.
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]

write_timing_model -library_name uoq_$corner -cell_name uoq $::env(HANDOFF_DIR)/uoq_$corner.lib

# The port budgets count from the clock arrival at the register nearest the
# registers' mean, late against a setup and early against a hold, and the
# limits drive every input from a BUFx2. The parent needs both, with the
# driver's delay and slew, beside the model, which leaves the drivers out.
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "views: no $clock arrival at [get_full_name $pin]"
  }
  return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
}

set arrivals [open $::env(HANDOFF_DIR)/uoq_${corner}_reference.txt w]
foreach clock {core_clk cfg_clk} {
  set pin [dict get [lrange [at_mean_arrival $clock] 2 end] -reference_pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "views: no rising $clock arrival at [get_full_name $pin]"
  }
  puts $arrivals [format "%s mean_arrival %.2f" $clock [mean_clock_arrival $clock]]
  puts $arrivals [format "%s reference_early %.2f" $clock $early]
  puts $arrivals [format "%s reference_late %.2f" $clock $late]
}

# the driver's delay by input, read at its loads
set inputs [get_ports {dec_slot[*] dec_thread redirect_valid redirect_thread alloc_stall}]
set bare [dict create]
foreach port $inputs {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} name
  foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    dict set bare [get_full_name $load] [list $name {*}[rising_arrival $load core_clk]]
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set driver [dict create]
dict for {load times} $bare {
  lassign $times name bare_early bare_late
  lassign [rising_arrival [get_pins $load] core_clk] early late
  if {![dict exists $driver $name]} {
    dict set driver $name [list inf -inf]
  }
  lassign [dict get $driver $name] low high
  dict set driver $name [list [expr {min($low, $early - $bare_early)}] [expr {max($high, $late - $bare_late)}]]
}
set slews [dict create]
foreach port $inputs {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} name
  set low [get_property $port slew_min]
  set high [get_property $port slew_max]
  if {[dict exists $slews $name]} {
    lassign [dict get $slews $name] old_low old_high
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set slews $name [list $low $high]
}
dict for {name range} $driver {
  puts $arrivals [format "core_clk driver_min %.2f %s" [lindex $range 0] $name]
  puts $arrivals [format "core_clk driver_max %.2f %s" [lindex $range 1] $name]
  puts $arrivals [format "core_clk driver_slew_min %.2f %s" [lindex [dict get $slews $name] 0] $name]
  puts $arrivals [format "core_clk driver_slew_max %.2f %s" [lindex [dict get $slews $name] 1] $name]
}
close $arrivals
