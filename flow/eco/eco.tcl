source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/eco/settings.tcl

define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach lib [concat $libs $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_DB)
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(ECO_PATCH)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the place of a net's driver or port
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock source of a clock pin: its port, or the clock gate it comes through
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

# Nets of a port's buffer tree that carry the port's own value, through
# buffers and pairs of inverters, with the places of their loads.
proc port_tree {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    set places {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip -1
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      }
      if {$flip < 0} {
        lappend places [center $inst]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    if {!$inverted} {
      lappend found [list $current $places]
    }
  }
  return $found
}

# the start of the layout
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# new cells, named apart from the cells of the start
set created {}
set touched [dict create]
foreach entry $eco_gates {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  dict set created $name $inst
}

# New registers keep their names and come in as scan flops, like those of the
# start.
set new_flops [dict create]
foreach entry $eco_new_points {
  lassign $entry name master_name
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    error "eco: new register $name is a $master_name, which has no scan twin here"
  }
  set master [$db findMaster SDFH${drive}_$suffix]
  set inst [odb::dbInst_create $block $master $name]
  dict set created $name $inst
  dict set new_flops $name ""
}
foreach name [dict keys $created] {
  set inst [dict get $created $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9]+} $name _][[$iterm getMTerm] getName]"]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
  }
}

proc created_net {name pin} {
  global created
  if {![dict exists $created $name]} {
    error "eco: the patch names $name, which it does not create"
  }
  set net [[[dict get $created $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no net on $pin"
  }
  return $net
}

proc start_net {candidates} {
  global block
  foreach candidate $candidates {
    lassign $candidate name pin net_name
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: none of the drivers $candidates is in the layout"
}

# inputs of the new cells, ports last, once the cells have a place
set port_inputs {}
set start_loads [dict create]
foreach entry $eco_inputs {
  lassign $entry name pin kind value
  set iterm [[dict get $created $name] findITerm $pin]
  switch $kind {
    driver {
      set net [start_net $value]
    }
    new {
      set net [created_net {*}$value]
    }
    port {
      if {$pin eq "CLK" && [dict exists $new_flops $name]} {
        dict set new_flops $name $value
      } else {
        lappend port_inputs [list $iterm $value]
      }
      continue
    }
    default {
      error "eco: input $name/$pin of kind $kind is not handled"
    }
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$kind eq "driver"} {
    dict lappend start_loads [$net getName] $iterm
  }
}

# Each new cell starts at the mean place of the cells of the start that it
# meets, then moves to the mean of its neighbours until the places settle.
# Nets of many pins, such as the stall's, tell little and are left out.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(ECO_PLACE_FANOUT)} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set places [dict create]
set core [$block getCoreArea]
foreach name [dict keys $created] {
  dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 10} {incr round} {
  foreach name [dict keys $created] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour [neighbours [dict get $created $name]] {
      set other [$neighbour getName]
      if {[dict exists $created $other]} {
        if {$round == 0} {
          continue
        }
        lassign [dict get $places $other] x y
      } else {
        lassign [center $neighbour] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name [dict keys $created] {
  set inst [dict get $created $name]
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port input takes the net of the port's buffer tree whose loads lie
# nearest to its cell, so that the port's own wires and timing stay as they
# are.
foreach entry $port_inputs {
  lassign $entry iterm port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  set place [center [$iterm getInst]]
  set best ""
  foreach entry [port_tree [$bterm getNet]] {
    lassign $entry net loads
    foreach load $loads {
      set gap [distance $place $load]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco: port $port reaches no cell of its own polarity"
  }
  $iterm connect $best
  dict set touched [$best getName] $best
  dict lappend start_loads [$best getName] $iterm
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] of $port, [format %.1f [expr {double($best_gap) / $dbu}]] um from a load"
}

# The stall's paths to the bundle and the read gates stay as they are. The
# cells and nets between the stall and the clock gates' enables and the
# bundle's registers are kept from repair, and the new loads of one of those
# nets go to a copy of its driver.
proc cone {pins forward} {
  set cells [dict create]
  set nets [dict create]
  set queue $pins
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$forward} {
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {![dict exists $cells [$inst getName]]} {
          dict set cells [$inst getName] $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue $output
            }
          }
        }
      }
    } else {
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [list $cells $nets]
}

set stall_port [$block findBTerm $::env(ECO_KEPT_PORT)]
set stall_net [$stall_port getNet]
set forward_pins {}
foreach iterm [$stall_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend forward_pins $output
      }
    }
  }
}
lassign [cone $forward_pins 1] forward_cells forward_nets
dict set forward_nets [$stall_net getName] $stall_net
foreach iterm [$stall_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
    dict set forward_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set end_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend end_pins [$inst findITerm ENA]
  } elseif {[$inst findITerm D] ne "NULL" && [regexp $::env(ECO_KEPT_REGISTERS) [$inst getName]]} {
    lappend end_pins [$inst findITerm D]
  }
}
lassign [cone $end_pins 0] backward_cells backward_nets
set kept_cells {}
dict for {name inst} $forward_cells {
  if {[dict exists $backward_cells $name]} {
    lappend kept_cells $inst
  }
}
set kept_nets {}
dict for {name net} $forward_nets {
  if {[dict exists $backward_nets $name]} {
    lappend kept_nets $name
  }
}
puts "eco: [llength $kept_cells] cells and [llength $kept_nets] nets on the paths from $::env(ECO_KEPT_PORT) to [llength $end_pins] kept ends"

set isolated 0
dict for {net_name loads} $start_loads {
  if {[lsearch -exact $kept_nets $net_name] < 0} {
    continue
  }
  set net [$block findNet $net_name]
  set output [odb::dbNet_create $block "eco_isolated_$isolated"]

  # A copy of the net's driver beside it takes the new loads. A port or a
  # register gets a buffer there instead.
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] "eco_copy_$isolated"]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    lassign [center $original] x y
  } else {
    set copy [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATION_BUFFER)] "eco_copy_$isolated"]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $output
    lassign [net_place $net] x y
  }
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  dict set created [$copy getName] $copy
  dict set touched [$output getName] $output
  incr isolated
}
puts "eco: $isolated nets of the kept paths give their new loads to a copy of their driver"

# changed inputs of registers, clock gates and macros
set released {}
foreach entry $eco_changed {
  lassign $entry name pin kind value
  if {$name eq ""} {
    error "eco: the patch changes output port $pin, which this stage does not handle"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  switch $kind {
    driver {
      set net [start_net $value]
    }
    new {
      set net [created_net {*}$value]
    }
    default {
      error "eco: changed input $name/$pin of kind $kind is not handled"
    }
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend released [$old getName]
    dict set touched [$old getName] $old
  }
}

# Gates that drive nothing now go, back to the registers and ports.
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set unloaded 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set unloaded 0
      }
    }
    if {!$unloaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend released [$input getName]
        dict set touched [$input getName] $input
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [dict size $created] cells added, [llength $removed] cells left without loads removed"

# New flops join the clock, the scan enable and a scan chain of the nearest
# flop on the same clock source, after it in its chain.
source flow/eco/scan_insert.tcl

# Only the new cells move: the cells of the start are locked while the new
# ones find legal sites.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# The touched nets lose their wires and are routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
tee -file $reports/eco_global_route.rpt [list puts "nets rerouted [dict size $touched]"]
tee -file $reports/eco_global_route.rpt -append {report_worst_slack -max}
tee -file $reports/eco_global_route.rpt -append {report_worst_slack -min}

set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
set_thread_count $::env(PNR_THREADS)

# Repair where the patch misses, on the extracted routes, as at the route
# stage's global routes. The port budgets follow the clock tree, so the
# constraints are read again once it is extracted.
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
tee -file $reports/eco_routed.rpt {report_worst_slack -max}
tee -file $reports/eco_routed.rpt -append {report_worst_slack -min}
tee -file $reports/eco_routed.rpt -append {report_tns}
tee -file $reports/eco_routed.rpt -append {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $reports/eco_routed.rpt -append {report_checks -path_delay min -group_path_count 5 -format end}
tee -file $reports/eco_routed.rpt -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}

# The router's own repair works on the extracted routes and routes again.
# It may size the new cells and buffer the nets that the patch touched. The
# cells and the other nets of the start are untouchable and stay in place,
# so a miss that the patch did not cause is left as it is.
set statuses [dict create]
set frozen_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    lappend frozen_nets $net
    $net setDoNotTouch 1
  }
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
unset_dont_use $::env(HOLD_DELAY_CELLS)
source $::env(ECO_REPAIR_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    lassign [dict get $statuses [$inst getName]] status untouchable
    $inst setPlacementStatus $status
    $inst setDoNotTouch $untouchable
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
tee -file $reports/eco_repaired.rpt {report_worst_slack -max}
tee -file $reports/eco_repaired.rpt -append {report_worst_slack -min}
tee -file $reports/eco_repaired.rpt -append {report_checks -path_delay max -group_path_count 5 -format end}

write_verilog $::env(RESULTS_DIR)/final.v

# fill and mend
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
set_thread_count $::env(PNR_THREADS)

# what the patch changed against the start
set added 0
set resized 0
set moved 0
set kept [dict create]
set report [open $reports/eco_changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    puts $report "added $name $master"
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master start_place
  if {$start_master ne $master} {
    incr resized
    puts $report "resized $name $start_master $master"
  }
  if {$start_place ne [$inst getLocation]} {
    incr moved
    puts $report "moved $name $start_place [$inst getLocation]"
  }
}
set swept 0
dict for {name entry} $start_cells {
  if {![dict exists $kept $name] && ![string match FILLER* [lindex $entry 0]]} {
    incr swept
    puts $report "removed $name [lindex $entry 0]"
  }
}
close $report
set summary [open $reports/eco_summary.rpt w]
puts $summary "cells added $added"
puts $summary "cells removed $swept"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets rerouted [dict size $touched]"
close $summary
puts "eco: $added cells added, $swept removed, $resized resized, $moved moved, [dict size $touched] nets rerouted"

# checks of the routed design
set file [open $reports/eco_route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all {violation type} $text]
set faults [check_wiring]
tee -file $reports/eco_checks.rpt [list puts "router violations $violations"]
tee -file $reports/eco_checks.rpt -append [list puts "wiring faults $faults"]
global_connect
set supplies {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supplies "$net: $message"
  }
}
tee -file $reports/eco_checks.rpt -append [list puts "supply faults [llength $supplies] $supplies"]

write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/final.def
if {$violations > 0 || $faults > 0 || [llength $supplies] > 0} {
  error "eco: $violations router violations, $faults wiring faults, [llength $supplies] supply faults"
}
