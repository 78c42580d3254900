source flow/settings/route.tcl
source flow/eco/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FIX_START_DEF)
source $::env(FIX_SPARES)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# reconnect the spares and the changed inputs
source flow/eco/fix_connect.tcl
set touched [fix_connect $block $fix_connections]
puts "metal fix: [llength $fix_spares] spares, [dict size $touched] nets touched"

# Every other routed net becomes special wiring with its own shapes, so the
# router treats it as fixed. The router moves ordinary neighbours when it
# needs room, and only the touched nets' wiring leaves this session.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set count [hold_net $net]
  if {$count > 0} {
    incr held
    incr shapes $count
  }
}
puts "metal fix: $held nets held with $shapes shapes"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# route the touched nets on the fix's layers
set_routing_layers -signal $::env(FIX_MIN_LAYER)-$::env(FIX_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/fix_global_route.rpt {global_route -verbose}

set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $reports/fix_route_drc.rpt \
  -bottom_routing_layer $::env(FIX_MIN_LAYER) -top_routing_layer $::env(FIX_MAX_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
set_thread_count $::env(PNR_THREADS)

set file [open $reports/fix_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

# what the fix changed against the start
set changes [open $reports/fix_changes.rpt w]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts $changes "added $name"
    continue
  }
  lassign [dict get $start_cells $name] master place orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $changes "resized $name"
  }
  if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts $changes "moved $name"
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
foreach entry $fix_spares {
  lassign $entry spare master cluster load
  puts $changes "used $spare $master cluster $cluster for $load"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "rerouted $name"
}
close $changes

set summary [open $reports/fix_summary.rpt w]
puts $summary "spares used [llength $fix_spares]"
puts $summary "cells added $added"
puts $summary "cells removed $removed"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets rerouted [dict size $touched]"
puts $summary "router violations $violations"
close $summary

set names [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach entry $fix_spares {
  lassign $entry spare master cluster load
  puts $names "$spare $load"
}
close $names
set names [open $::env(RESULTS_DIR)/fix_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
write_def $::env(RESULTS_DIR)/fix_scratch.def
if {$added > 0 || $removed != 0 || $resized > 0 || $moved > 0 || $violations > 0} {
  error "metal fix: $added added, $removed removed, $resized resized, $moved moved, $violations router violations"
}
