source flow/settings/floorplan.tcl
source flow/settings/cts.tcl

set design [expr {[info exists ::env(HOLD_DESIGN)] ? $::env(HOLD_DESIGN) : "$::env(RESULTS_DIR)/6_route.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$::env(RESULTS_DIR)/uoq_fast.spef"}]
set out $::env(HOLD_DIR)
foreach file [list $design $spef $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "hold cells: cannot read $file"
  }
}
file mkdir $out

foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $design
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Hold repair runs with scan_en free, so the shift paths into SI are timed
# here beside the functional ones, as the repair saw them.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Hold repair names its buffers holdN, and it may also change a port buffer
# (inputN) into a delay cell.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    set origin repair
  } elseif {[lsearch -exact $::env(HOLD_DELAY_CELLS) $master] < 0} {
    continue
  } elseif {[regexp {^input[0-9]+$} $name]} {
    set origin port_buffer
  } elseif {[string match scan_in_delay_* $name]} {
    set origin scan_input
  } else {
    set origin other
  }
  lappend cells [list $name $master $origin]
}

# rising-edge clock arrival at a clock pin, midway between early and late
proc clock_midpoint {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# A port launches at the clock's mean arrival, from which its input budget
# counts. The early arrival is what the hold check takes for either start.
proc launch_arrival {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set clock [get_name [get_property $path startpoint_clock]]
    return [list [mean_clock_arrival $clock] [get_property $start arrival_min]]
  }
  set inst [get_property $start instance]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] && [llength [get_timing_edges -from $pin -to $start]] > 0} {
      return [list [clock_midpoint $pin] [get_property $pin arrival_min_rise]]
    }
  }
  error "hold cells: no launch clock pin for [get_full_name $start]"
}

proc clock_net {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_full_name [get_property $pin net]]
}

proc path_class {start end} {
  if {[get_property $start is_port]} {
    return input
  }
  if {[get_property $end is_port]} {
    return output
  }
  if {[get_property [get_property $end liberty_port] name] eq "SI"} {
    return scan
  }
  if {[get_property [get_property $start instance] ref_name] eq $::env(MACRO_MASTER)} {
    return sram_read
  }
  if {[get_property [get_property $end instance] ref_name] eq $::env(MACRO_MASTER)} {
    return sram_input
  }
  return register
}

# worst hold path through each cell
set delay_cells [dict create]
foreach entry $cells {
  dict set delay_cells [lindex $entry 0] 1
}
set rows {}
set endpoints [dict create]
set examples [dict create]
foreach entry $cells {
  lassign $entry name master origin
  set area [get_property [get_cells $name] area]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[catch {find_timing_paths -path_delay min -through $output} ends] || [llength $ends] == 0} {
    lappend rows [list $name $master $origin untimed $area "" "" "" "" "" "" ""]
    continue
  }
  set path [lindex $ends 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $start $end]
  set slack [get_property $path slack]

  # Removing the delay cells of the path takes their cell delay off the data
  # arrival. The wire they drove stays, so this is an estimate.
  set removed 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set inst [get_full_name [get_property $pin instance]]
      if {![get_property $pin is_port] && [dict exists $delay_cells $inst] \
        && ![string match scan_in_delay_* $inst] \
        && [get_full_name [get_property $previous_pin instance]] eq $inst} {
        set removed [expr {$removed + $arrival - $previous_arrival}]
      }
    }
    set previous [list $pin $arrival]
  }
  set without [expr {$slack - $removed}]

  lassign [launch_arrival $path] launch launch_early
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [clock_midpoint $capture_pin]
  set skew [expr {$capture - $launch}]

  # as the hold check sees it: late capture, early launch, less the
  # pessimism of their common clock path
  set timed [expr {[get_property $capture_pin arrival_max_rise] - $launch_early + [$path check_crpr] * 1e12}]
  set same_leaf [expr {[get_property $start is_port] ? "port" : \
    [clock_net $capture_pin] eq [clock_net [lindex [get_pins -of_objects [get_property $start instance] \
    -filter "is_register_clock == 1"] 0]] ? "same" : "other"}]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  lappend rows [list $name $master $origin $class $area $start_name $end_name $slack $without $skew $timed $same_leaf]

  if {![dict exists $endpoints $end_name] || $without < [lindex [dict get $endpoints $end_name] 2]} {
    dict set endpoints $end_name [list $class $skew $without $slack $same_leaf $timed]
  }
  if {![dict exists $examples $class] || $without < [lindex [dict get $examples $class] 1]} {
    dict set examples $class [list $name $without]
  }
}

set file [open $out/hold_cells.csv w]
puts $file "cell,master,origin,class,area_um2,startpoint,endpoint,slack_ps,slack_without_ps,clock_difference_ps,timed_difference_ps,clock_leaf"
foreach row $rows {
  puts $file [join $row ,]
}
close $file

proc summary {values} {
  if {[llength $values] == 0} {
    return [list - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]]
}

# by class
set classes {input scan sram_read sram_input register output untimed}
set file [open $out/hold_cells.rpt w]
puts $file "design $design"
puts $file "parasitics $spef, constraints $::env(SDC_FILE), $::env(SCAN_ENABLE_PORT) free"
puts $file "clock difference: capture minus launch clock arrival, each midway between early and late"
puts $file "slack without: hold slack less the cell delay of the delay cells on the path (estimate)"
puts $file "timed difference: late capture less early launch less common path pessimism"
puts $file ""
puts $file [format "%-11s %6s %6s %6s %6s %9s %6s %20s %20s %20s %6s %6s" class repair port scan other "area um2" ends \
  "clock difference" "timed difference" "slack without" slack "other"]
puts $file [format "%-11s %6s %6s %6s %6s %9s %6s %20s %20s %20s %6s %6s" "" "" "" "" "" "" "" \
  min/mean/max min/mean/max min/mean/max worst leaf]
set totals [dict create]
foreach class $classes {
  set count [dict create repair 0 port_buffer 0 scan_input 0 other 0]
  set area 0.0
  foreach row $rows {
    if {[lindex $row 3] eq $class} {
      dict incr count [lindex $row 2]
      set area [expr {$area + [lindex $row 4]}]
    }
  }
  set skews {}
  set timeds {}
  set withouts {}
  set slacks {}
  set other_leaf 0
  set ends 0
  dict for {end values} $endpoints {
    lassign $values end_class skew without slack leaf timed
    if {$end_class eq $class} {
      incr ends
      lappend skews $skew
      lappend timeds $timed
      lappend withouts $without
      lappend slacks $slack
      if {$leaf eq "other"} {
        incr other_leaf
      }
    }
  }
  puts $file [format "%-11s %6d %6d %6d %6d %9.2f %6d %20s %20s %20s %6s %6d" $class \
    [dict get $count repair] [dict get $count port_buffer] [dict get $count scan_input] [dict get $count other] \
    $area $ends [join [summary $skews] /] [join [summary $timeds] /] [join [summary $withouts] /] \
    [lindex [summary $slacks] 0] $other_leaf]
  dict for {origin number} $count {
    dict incr totals $origin $number
  }
}
puts $file ""
puts $file "delay cells: [llength $cells], of which inserted by repair [dict get $totals repair],\
  port buffers [dict get $totals port_buffer], scan inputs [dict get $totals scan_input], other [dict get $totals other]"
set instances 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr instances
  }
}
puts $file "instances without fill: $instances"
close $file

# the path behind the lowest estimate of each class
set file [open $out/hold_paths.rpt w]
close $file
dict for {class example} $examples {
  set name [lindex $example 0]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  tee -file $out/hold_paths.rpt -append [list puts "class $class, through $name"]
  tee -file $out/hold_paths.rpt -append [list report_checks -path_delay min -through $output -format full_clock_expanded]
}

set file [open $out/hold_cells.rpt]
puts [read $file]
close $file
