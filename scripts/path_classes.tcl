# Setup paths of a routed layout by class, at the slow corner: every
# endpoint with less than a set slack, grouped by the register or port it
# ends at (unit and register name, bits folded), with the count, the worst
# slack and the worst path's start of each class.
#
# Environment: RESULTS_DIR (6_route.odb), CLASS_SDC (the mode's
# constraints), CLASS_SLACK (ps, the bound below which an endpoint counts),
# CLASS_REPORT (the report written), CLASS_PATHS (how many paths to read).
source flow/settings/floorplan.tcl

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

set bound $::env(CLASS_SLACK)
set limit $::env(CLASS_PATHS)

# the class of a pin: its instance's name without bit indices, or the port
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set inst [get_full_name [get_property $pin instance]]
  regsub -all {\\?\[[0-9]+\\?\]} $inst {} name
  regsub -all {\$[^.]*$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -slack_max [expr {$bound * 1.0}]]
if {[llength $paths] >= $limit} {
  error "path_classes: $limit paths read and more remain below $bound ps: raise CLASS_PATHS"
}
array set count {}
array set worst {}
array set start {}
foreach path $paths {
  set end [get_property $path endpoint]
  set class [pin_class $end]
  set slack [get_property $path slack]
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set start($class) [pin_class [get_property $path startpoint]]
  }
}

set out [open $::env(CLASS_REPORT) w]
puts $out "endpoints below $bound ps of setup slack, slow corner, constraints $::env(CLASS_SDC)"
puts $out "endpoints [llength $paths]"
puts $out [format "%-8s %6s  %-48s %s" worst count "end class" "start of the worst path"]
foreach class [lsort -command {apply {{a b} {
  upvar worst worst
  expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names count]] {
  puts $out [format "%+8.1f %6d  %-48s %s" $worst($class) $count($class) $class $start($class)]
}
close $out
puts "path_classes: [llength $paths] endpoints in [array size count] classes, $::env(CLASS_REPORT)"
