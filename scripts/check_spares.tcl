source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set design $::env(CHECK_DEF)
set share_limits {1.0 2.0}
set reach_limit 20.0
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

if {![file readable $design]} {
  puts "FAIL spare cells: cannot read $design"
  exit 1
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[catch {read_def $design} message]} {
  puts "FAIL spare cells: cannot read $design: $message"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "any" || [$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a scan link other than scan inputs and scan outputs, through the
# buffers and delay cells that hold repair puts on the link.
proc non_scan_loads {net} {
  set other 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set outputs [signal_pins [$inst getMaster] OUTPUT]
    if {[[$load getMTerm] getName] eq "SI"} {
      continue
    } elseif {[llength [signal_pins [$inst getMaster] INPUT]] == 1 && [llength $outputs] == 1
        && [[$inst findITerm [[lindex $outputs 0] getName]] getNet] ne "NULL"} {
      incr other [non_scan_loads [[$inst findITerm [[lindex $outputs 0] getName]] getNet]]
    } else {
      incr other
    }
  }
  return $other
}

# expected members of a cluster, as the placement names them
set expected [dict create]
set counts [dict create]
foreach name $::env(SPARE_CELLS) {
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $name -> function
  set type [string tolower $function]
  dict incr counts $type
  dict set expected ${type}_[expr {[dict get $counts $type] - 1}] $name
}
set spare_count [dict size $expected]

# Spares that a metal-only fix uses, one name a line with the load it serves.
# They may leave their tie nets and drive loads, and their clusters no longer
# count as complete.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} {
    puts "FAIL spare cells: cannot read $::env(SPARES_USED)"
    exit 1
  }
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 0} {
      dict set used [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  if {[dict size $used] == 0} {
    puts "FAIL spare cells: $::env(SPARES_USED) names no spare"
    exit 1
  }
}
set used_found [dict create]

# clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "$::env(SPARE_NAME)(.*)\$" [$inst getName] -> index member]} {
    dict set clusters $index $member $inst
  }
}

set complete {}
set incomplete 0
set in_use 0
set tie_cells [dict create tie_low $::env(SPARE_TIE_LOW_CELL) tie_high $::env(SPARE_TIE_HIGH_CELL)]
foreach index [lsort -integer [dict keys $clusters]] {
  set members [dict get $clusters $index]
  set problems {}
  set tie_nets {}
  dict for {member name} $tie_cells {
    set level [string range $member 4 end]
    if {![dict exists $members $member]} {
      lappend problems "no spare_${index}_$member"
      continue
    }
    set tie [dict get $members $member]
    if {[[$tie getMaster] getName] ne $name} {
      lappend problems "spare_${index}_$member is [[$tie getMaster] getName], not $name"
    }
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${index}_$level"} {
      lappend problems "spare_${index}_$member does not drive spare_${index}_$level"
    } else {
      lappend tie_nets $tie_net
    }
  }

  # A gate's inputs are on one of its cluster's tie nets and its output is
  # open. The flop's data input is tied, its scan pins and output are in a
  # chain, so its output may drive only scan inputs.
  dict for {member name} $expected {
    if {![dict exists $members $member]} {
      lappend problems "no spare_${index}_$member"
      continue
    }
    set inst [dict get $members $member]
    if {[[$inst getMaster] getName] ne $name} {
      lappend problems "spare_${index}_$member is [[$inst getMaster] getName], not $name"
      continue
    }
    set flop [[$inst getMaster] isSequential]
    if {[dict exists $used [$inst getName]]} {
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr driven [loads [$iterm getNet]]
        }
      }
      dict set used_found [$inst getName] [list $index [[$inst getMaster] getName] $driven]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        if {$net eq "NULL"} {
          lappend problems "spare_${index}_$member/$pin has no clock"
        }
      } elseif {$flop && $pin in {SE SI}} {
        if {$net eq "NULL" || $net in $tie_nets} {
          lappend problems "spare_${index}_$member/$pin is not in a scan chain"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $net ni $tie_nets} {
          lappend problems "spare_${index}_$member/$pin is on no tie net of its cluster"
        }
      } elseif {$flop} {
        set other [expr {$net eq "NULL" ? -1 : [non_scan_loads $net]}]
        if {$other != 0} {
          lappend problems "spare_${index}_$member/$pin drives [expr {$other < 0 ? "no scan input" : "$other loads besides scan inputs"}]"
        }
      } elseif {$net ne "NULL" && [loads $net] > 0} {
        lappend problems "spare_${index}_$member/$pin drives [loads $net] loads"
      }
    }
    if {![$inst isPlaced]} {
      lappend problems "spare_${index}_$member is not placed"
    }
  }
  foreach member [dict keys $members] {
    if {![dict exists $tie_cells $member] && ![dict exists $expected $member]} {
      lappend problems "spare_${index}_$member is no cluster member"
    }
  }
  if {[llength $problems]} {
    result "spare cluster $index" 0 [join [lrange $problems 0 3] ", "]
    incr incomplete
    continue
  }
  set fixed 0
  foreach inst [dict values $members] {
    if {[dict exists $used [$inst getName]]} {
      set fixed 1
    }
  }
  if {$fixed} {
    incr in_use
    continue
  }
  set left {}
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    } else {
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  lappend complete [list $left $bottom $right $top]
}
result "spare clusters" [expr {[llength $complete] > 0 && $incomplete == 0}] \
  "[llength $complete] complete of [dict size $clusters][expr {$in_use ? ", $in_use in use by the fix" : ""}], each $spare_count spare cells and a tie-low and a tie-high cell on its own tie nets"

# each spare that the fix names is a cluster member that now drives a load
dict for {name load} $used {
  if {![dict exists $used_found $name]} {
    result "spare used $name" 0 "no such member of a cluster"
    continue
  }
  lassign [dict get $used_found $name] index master driven
  result "spare used $name" [expr {$driven > 0}] "$master of cluster $index, $driven loads, for [join $load]"
}

# share among the placed logic cells, those with a signal pin
set logic 0
set spares 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [llength [signal_pins $master any]] == 0} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr logic
  if {[regexp $::env(SPARE_NAME) [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    incr spares
  }
}
if {$logic == 0} {
  result "spare share" 0 "no placed logic cells in $design"
} else {
  set share [expr {100.0 * $spares / $logic}]
  lassign $share_limits low high
  result "spare share" [expr {$share >= $low && $share <= $high && $unplaced == 0}] \
    [format "%d of %d placed logic cells, %.2f %% (%.0f to %.0f %%)%s" $spares $logic $share $low $high \
      [expr {$unplaced ? ", $unplaced cells unplaced" : ""}]]
}

# Units. Clock buffers and gates are found back from every clock pin, and
# port buffers beside the ports. A register, clock gate or macro belongs to
# the unit of its name, and a gate to the unit of the nearest register,
# clock gate or macro that it feeds.
set unit [dict create]
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp $::env(SPARE_NAME) $name]} {
    dict set kind $inst spare
  } elseif {[$master isBlock]} {
    dict set kind $inst seed
  } elseif {[llength [signal_pins $master any]] == 0} {
    dict set kind $inst none
  } elseif {[llength [signal_pins $master INPUT]] == 0} {
    dict set kind $inst tie
  } elseif {[string match ICG* [$master getName]]} {
    dict set kind $inst seed
    dict set unit $inst "clock tree"
  } elseif {[has_clock_pin $master]} {
    dict set kind $inst seed
  } else {
    dict set kind $inst gate
  }
}

set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [$mterm getName] in $::env(MACRO_CLOCK_PINS))} {
      lappend pending $iterm
    }
  }
}
set traced [dict create]
while {[llength $pending]} {
  set iterm [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $traced $inst]} {
    continue
  }
  dict set traced $inst 1
  if {[dict get $kind $inst] ne "gate" && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend inputs $input
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending [$inst findITerm CLK]
  } elseif {[llength $inputs] == 1} {
    dict set unit $inst "clock tree"
    lappend pending [lindex $inputs 0]
  }
}

foreach inst [$block getInsts] {
  if {[dict get $kind $inst] ne "gate" || [dict exists $unit $inst]} {
    continue
  }
  set inputs 0
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {$inputs == 1 && $at_port} {
    dict set unit $inst ports
  }
}

proc unit_of_name {name} {
  regexp {^([A-Za-z0-9_]+)} $name -> prefix
  return $prefix
}

proc feed_back {frontier} {
  global unit kind
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry inst name
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[dict get $kind $source] ne "gate" || [dict exists $unit $source]} {
          continue
        }
        dict set unit $source $name
        lappend next [list $source $name]
      }
    }
    set frontier $next
  }
}

set frontier {}
foreach inst [$block getInsts] {
  if {[dict get $kind $inst] eq "seed"} {
    set name [unit_of_name [$inst getName]]
    if {![dict exists $unit $inst]} {
      dict set unit $inst $name
    }
    lappend frontier [list $inst $name]
  }
}
feed_back $frontier

# what feeds only output ports
set frontier {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict get $kind [$driver getInst]] eq "gate"} {
    set inst [$driver getInst]
    if {![dict exists $unit $inst]} {
      dict set unit $inst ports
    }
    lappend frontier [list $inst ports]
  }
}
feed_back $frontier

# distance from each logic cell to the nearest complete cluster
proc reach {x y boxes} {
  set best 1e12
  foreach box $boxes {
    lassign $box left bottom right top
    set d [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

set limit [expr {round($reach_limit * $dbu)}]
set stats [dict create]
set cells 0
set worst 0
set over 0
set farthest ""
foreach inst [$block getInsts] {
  set this_kind [dict get $kind $inst]
  if {$this_kind in {spare none tie} || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unassigned"}]
  set box [$inst getBBox]
  set d [reach [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $complete]
  if {![dict exists $stats $name]} {
    dict set stats $name [list 0 0 0]
  }
  lassign [dict get $stats $name] unit_cells unit_worst unit_over
  incr unit_cells
  set unit_worst [expr {max($unit_worst, $d)}]
  incr cells
  if {$d > $worst} {
    set worst $d
    set farthest [$inst getName]
  }
  if {$d > $limit} {
    incr unit_over
    incr over
  }
  dict set stats $name [list $unit_cells $unit_worst $unit_over]
}

if {[llength $complete] == 0} {
  result "spare reach" 0 "no complete cluster"
} else {
  result "spare reach" [expr {$over == 0}] [format "%d logic cells, at most %.1f um from a complete cluster (%s)%s" \
    $cells [um $worst] $farthest [expr {$over ? ", $over over [format %.0f $reach_limit] um" : ""}]]
}

set order {u_read_ctrl u_regs u_reg_port u_ring_ctrl u_lsd u_input u_write_align u_entry_state u_read_xbar
  u_bundle g_bank {clock tree} ports}
foreach name [lsort [dict keys $stats]] {
  if {$name ni $order} {
    lappend order $name
  }
}
foreach name $order {
  if {![dict exists $stats $name]} {
    puts "note: no cell belongs to $name, since no register, clock gate or macro carries its name"
    continue
  }
  lassign [dict get $stats $name] unit_cells unit_worst unit_over
  result "spare reach $name" [expr {$unit_over == 0 && [llength $complete] > 0}] \
    [format "%d cells, at most %.1f um from a complete cluster%s" $unit_cells [um $unit_worst] \
      [expr {$unit_over ? ", $unit_over over [format %.0f $reach_limit] um" : ""}]]
}

if {$failures > 0} {
  exit 1
}
