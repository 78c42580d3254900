set settings_files [list flow/settings/floorplan.tcl flow/settings/place.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  lappend settings_files {*}$::env(CHECK_SETTINGS)
}
foreach file $settings_files {
  source $file
}

# A derivative outline must state its own starting utilization, so the
# value inherited from the standard settings is dropped and its file read
# again, then the extra settings again on top.
set outline standard
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set outline $::env(OUTLINE)
}
if {$outline ne "standard"} {
  unset -nocomplain ::env(CORE_UTILIZATION)
  source flow/settings/$outline.tcl
  if {[info exists ::env(CHECK_SETTINGS)]} {
    foreach file $::env(CHECK_SETTINGS) {
      source $file
    }
  }
}

# die limits of each derivative: height, largest width and largest area
set outline_limits {
  compact {111.51 152.4 17000}
}

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# settings against the targets
set problems {}
if {$outline eq "standard"} {
  if {$::env(CORE_UTILIZATION) != 46} {
    lappend problems "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
  }
  if {abs($::env(CORE_ASPECT_RATIO) * 1.6 - 1.0) > 1e-3} {
    lappend problems "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"
  }
} elseif {![info exists ::env(CORE_UTILIZATION)] || ![string is double -strict $::env(CORE_UTILIZATION)]} {
  lappend problems "no CORE_UTILIZATION in flow/settings/$outline.tcl"
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
if {$::env(IO_PLACER_H) ne "M4" || $::env(IO_PLACER_V) ne "M5"} {
  lappend problems "pin layers $::env(IO_PLACER_H) $::env(IO_PLACER_V)"
}
if {$::env(SCAN_CHAINS) != 17 || $::env(SCAN_CHAIN_CLOCKS) ne "core_clk 16 cfg_clk 1"} {
  lappend problems "scan chains $::env(SCAN_CHAINS) ($::env(SCAN_CHAIN_CLOCKS))"
}
result settings [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : [expr {$outline eq "standard" ? \
    "utilization, aspect, top layer, pin layers and chains as specified" : \
    "$outline outline with its own utilization of $::env(CORE_UTILIZATION) %, top layer, pin layers and chains as specified"}]}]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc same_box {actual expected} {
  foreach a $actual e $expected {
    if {abs($a - $e) > 0.0005} {
      return 0
    }
  }
  return 1
}

# The standard outline is frozen with the RTL. A derivative is held to its
# own settings and to its die limits.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set outline_faults {}
if {![same_box [box_um $die] $::env(DIE_AREA)]} {
  lappend outline_faults "die differs from the settings"
}
if {![same_box [box_um $core] $::env(CORE_AREA)]} {
  lappend outline_faults "core differs from the settings"
}
set limit_text ""
if {$outline ne "standard"} {
  if {![dict exists $outline_limits $outline]} {
    lappend outline_faults "no die limits for the $outline outline"
  } else {
    lassign [dict get $outline_limits $outline] height_limit width_limit area_limit
    if {abs($die_height - $height_limit) > 0.0005} {
      lappend outline_faults [format "die height %.3f um, not %.2f" $die_height $height_limit]
    }
    if {$die_width > $width_limit + 0.0005} {
      lappend outline_faults [format "die width %.3f um over %.1f" $die_width $width_limit]
    }
    if {$die_area > $area_limit} {
      lappend outline_faults [format "die area %.0f um2 over %.0f" $die_area $area_limit]
    }
    set limit_text [format ", height %.2f um, width at most %.1f um, area at most %.0f um2" \
      $height_limit $width_limit $area_limit]
  }
}
result outline [expr {[llength $outline_faults] == 0}] \
  [format "%s%s die {%s} (settings {%s}), core {%s} (settings {%s}), die %.3f x %.3f um, %.0f um2%s" \
    [expr {[llength $outline_faults] ? "[join $outline_faults {, }]: " : ""}] $outline \
    [join [lmap v [box_um $die] {format %.3f $v}]] $::env(DIE_AREA) \
    [join [lmap v [box_um $core] {format %.3f $v}]] $::env(CORE_AREA) \
    $die_width $die_height $die_area $limit_text]

# The starting utilization counts the current synthesized netlist's cells
# and macros over the core, and may move by 1 point before the outline has
# to be derived again.
set netlist_area 0.0
set netlist [open $::env(SYNTH_NETLIST_FILES)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [area_of $master]}]
    }
  }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set starting [expr {100.0 * $netlist_area / $core_area}]
set placed [expr {100.0 * $placed_area / $core_area}]
if {$outline eq "standard"} {
  set target 46.0
} elseif {[info exists ::env(CORE_UTILIZATION)] && [string is double -strict $::env(CORE_UTILIZATION)]} {
  set target $::env(CORE_UTILIZATION)
} else {
  set target ""
}
if {$target eq ""} {
  result utilization 0 [format "starting %.2f %% in the %s core, but flow/settings/%s.tcl states no CORE_UTILIZATION" \
    $starting $outline $outline]
} else {
  result utilization [expr {abs($starting - $target) <= 1.0}] \
    [format "starting %.2f %% in the %s core (%g +/- 1), placed %.2f %%, core %.3f x %.3f um" \
      $starting $outline $target $placed [um [$core dx]] [um [$core dy]]]
}

# The standard keeps 1.6:1 within 1 %. A derivative keeps the height and
# narrows the die, so it only has to keep its long edges north and south.
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {$outline eq "standard"} {
  result aspect [expr {abs($core_aspect / 1.6 - 1.0) <= 0.01 && abs($die_aspect / 1.6 - 1.0) <= 0.01}] \
    [format "core %.3f, die %.3f (1.6 +/- 1 %%), long edges north and south" $core_aspect $die_aspect]
} else {
  result aspect [expr {$core_aspect > 1.0 && $die_aspect > 1.0}] \
    [format "core %.3f, die %.3f, long edges north and south" $core_aspect $die_aspect]
}

# macros: count, columns at the west and east edges, halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set columns [dict create]
set west 0
foreach macro $macros {
  set box [$macro getBBox]
  dict lappend columns [$box xMin] $macro
  if {[$box xMax] < $die_centre} {
    incr west
  }
}
set column_sizes {}
foreach x [lsort -integer [dict keys $columns]] {
  lappend column_sizes [llength [dict get $columns $x]]
}
set column_x [lsort -integer [dict keys $columns]]
set outer_west [expr {[lindex $column_x 0] == [$core xMin]}]
set outer_east 0
set channel_text ""
set channels_ok 0

# The outer columns stand at the core edges, the east one on the site grid.
# The channel between the columns of a side is the settings' width rounded
# up to whole sites, and may gain one more site where a column snaps.
if {[llength $column_x] == 4} {
  set macro_width [[[lindex $macros 0] getMaster] getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set east_margin [expr {[$core xMax] - [lindex $column_x 3] - $macro_width}]
  set outer_east [expr {$east_margin >= 0 && $east_margin < $site_width}]
  set channel_west [um [expr {[lindex $column_x 1] - [lindex $column_x 0] - $macro_width}]]
  set channel_east [um [expr {[lindex $column_x 3] - [lindex $column_x 2] - $macro_width}]]
  set channel_limit [expr {$::env(MACRO_CHANNEL_WIDTH) + 2 * [um $site_width] + 0.0005}]
  set channels_ok 1
  foreach channel [list $channel_west $channel_east] {
    if {$channel < $::env(MACRO_CHANNEL_WIDTH) - 0.0005 || $channel > $channel_limit} {
      set channels_ok 0
    }
  }
  set channel_text [format ", channels %.3f and %.3f um (settings %s), centre %.3f um" $channel_west $channel_east \
    $::env(MACRO_CHANNEL_WIDTH) [um [expr {[lindex $column_x 2] - [lindex $column_x 1] - $macro_width}]]]
}
set macro_ok [expr {[llength $macros] == 24 && $west == 12 && $column_sizes eq {6 6 6 6} && $outer_west && $outer_east && $channels_ok}]
result macros $macro_ok \
  "[llength $macros] macros of [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]], $west west, columns of $column_sizes[expr {$outer_west && $outer_east ? { at the core edges} : {, outer columns off the core edges}}]$channel_text"

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$macro getName]]
}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders "[$inst getName] in the halo of [lindex $keepout 4]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders "row [$row getName] in the halo of [lindex $keepout 4]"
    }
  }
}
result "macro halos" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells or rows, such as [lindex $intruders 0]" : \
    [format "no cell or row within %.2f x %.2f um of a macro" [um $halo_x] [um $halo_y]]}]

# pins must face the centre of the die
set turned {}
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {($macro_x < $die_centre) != ($pin_x > $macro_x)} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
result "macro orientation" [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? "pins away from the centre: [lrange $turned 0 3]" : "every macro's pins face the centre"}]

# pins: edge and layer by port name
proc expected_edge {name} {
  if {[string match dec_* $name]} {
    return {north M5}
  }
  if {[string match alloc_* $name]} {
    return {south M5}
  }
  return {west M4}
}
set wrong_side {}
set wrong_layer {}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [expected_edge $name] edge layer
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      if {$side ne $edge} {
        lappend wrong_side "$name on [expr {$side eq "" ? "no edge" : $side}]"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        lappend wrong_layer "$name on [[$box getTechLayer] getName]"
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
result "pin sides" [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? "[llength $wrong_side] pins, such as [lrange $wrong_side 0 2]" : "decode north, allocation south, the rest west"}]
result "pin layers" [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? "[llength $wrong_layer] pins, such as [lrange $wrong_layer 0 2]" : "decode and allocation on M5, the rest on M4"}]

# slot order west to east, over the centre between the macro columns, with
# the bus-level pins in the middle
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] < $die_centre} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set disorder {}
foreach {bus width middle centre_pins} {
  dec_slot 1120 560 {dec_thread dec_ready[0] dec_ready[1] dec_power_down[0] dec_power_down[1]}
  alloc_slot 1200 600 {alloc_stall}
} {
  set previous -1
  for {set bit 0} {$bit < $width} {incr bit} {
    set name "$bus\[$bit\]"
    if {![dict exists $pin_x $name]} {
      lappend disorder "$name missing"
      break
    }
    set x [dict get $pin_x $name]
    if {$x <= $previous || $x < $west_edge || $x > $east_edge} {
      lappend disorder "$name at [um $x] um"
      break
    }
    set previous $x
  }
  set low [dict get $pin_x "$bus\[[expr {$middle - 1}]\]"]
  set high [dict get $pin_x "$bus\[$middle\]"]
  foreach name $centre_pins {
    if {![dict exists $pin_x $name] || [dict get $pin_x $name] <= $low || [dict get $pin_x $name] >= $high} {
      lappend disorder "$name off the centre"
    }
  }
}
result "slot order" [expr {[llength $disorder] == 0}] \
  [expr {[llength $disorder] ? [join $disorder ", "] : \
    [format "slot 0 west, ascending east, between %.2f and %.2f um, bus pins in the middle" [um $west_edge] [um $east_edge]]}]

# scan chains, traced from scan_in to scan_out through buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)[0-9x]} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}

set chain_faults {}
set first_stages 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    incr first_stages
  }
}
if {$first_stages == 0} {
  lappend chain_faults "no synchronizer first stage matches $::env(SCAN_SYNC_FIRST_STAGE)"
}
set lengths {}
set chained 0
set seen [dict create]
lassign $::env(SCAN_CHAIN_CLOCKS) first_clock first_count second_clock second_count
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set wanted_clock [expr {$chain < $first_count ? $first_clock : $second_clock}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    lappend lengths 0
    continue
  }
  lassign [scan_loads [$port getNet]] loads ports
  set length 0
  set last ""
  set end ""
  while {1} {
    if {[llength $loads] + [llength $ports] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set seen [$flop getName] $chain
    set clock [clock_root [$flop findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "chain $chain holds [$flop getName] on [expr {$clock eq "" ? "no clock" : $clock}]"
    }
    incr length
    set last $flop
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set loads {}
      set ports {}
    } else {
      lassign [scan_loads $qn] loads ports
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  if {$last ne "" && [regexp $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set core_lengths [lrange $lengths 0 [expr {$first_count - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1 + $longest / 100} {
  lappend chain_faults "core chains from $shortest to $longest flops"
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops on no chain"
}
if {[llength $plain_flops]} {
  lappend chain_faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
result "scan chains" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : \
    "$::env(SCAN_CHAINS) chains, $first_clock $shortest to $longest flops, $second_clock [lindex $lengths end], no clock mixed, none of $first_stages synchronizer first stages at an end"}]

# scan enable: a buffer tree from the port to every scan flop and clock gate
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads 0
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr port_loads
  }
}
set reached 0
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
result "scan enable" [expr {$reached == $scan_flops + $gates && $port_loads <= 32}] \
  "$reached of [expr {$scan_flops + $gates}] scan flops and clock gates reached, $port_loads loads on the port"

# nothing above M7: technology, pins, supply and signal wiring
set top_level [routing_level M7]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above "layer [$layer getName] in the technology"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "supply wire of [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "wire of [$net getName]"
        break
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend above "route guide of [$net getName]"
      break
    }
  }
}
if {[routing_level $::env(MAX_ROUTING_LAYER)] > $top_level || [$block getMaxRoutingLayer] > $top_level} {
  lappend above "routing layer limit $::env(MAX_ROUTING_LAYER), level [$block getMaxRoutingLayer] in the design"
}
result "routing layers" [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? "[llength $above] items above M7, such as [lrange $above 0 2]" : "M1 to M7 only"}]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
