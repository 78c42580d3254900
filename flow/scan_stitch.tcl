set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follow a clock pin back through buffers, inverters and clock gates to its
# port.
proc clock_root {iterm} {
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
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength [inputs_of $inst]] == 1} {
      set iterm [lindex [inputs_of $inst] 0]
    } else {
      return ""
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
  if {[regexp $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# Order each domain's flops in bands across the core, alternately west to east
# and east to west, and cut the order into chains of equal length.
set core_bottom [[$block getCoreArea] yMin]
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set chains {}
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set keyed {}
  foreach inst [dict get $domains $clock] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - $core_bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && [dict exists $first_stages [[lindex $chain $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan stitch: chain of $clock holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [concat [lreplace $chain $swap $swap] [list $moved]]
    }
    lappend chains [list $clock $chain]
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off the chain ends"
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan stitch: [llength $chains] chains made, $::env(SCAN_CHAINS) wanted"
}

# Remove the constant driver of a scan output: the tie cell and buffers that
# fed the port and nothing else.
proc release_port {block bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [inputs_of $inst]
      if {[llength $inputs] > 1 || [[$inst getMaster] isSequential]} {
        break
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Each chain's first flop takes its scan input through a delay cell. The
# input's hold budget counts from the mean clock arrival, and a flop clocked
# later than that would miss hold in shift mode, which the functional
# constraints of the later repairs do not time.
proc scan_input_delay {block net flop index} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_DELAY_CELL)] "scan_in_delay_$index"]
  set delayed [odb::dbNet_create $block "scan_in_delayed_$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  set box [$flop getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  return $delayed
}

# stitch
set report [open $::env(RESULTS_DIR)/3_place.scan w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [scan_input_delay $block [port_net $block "scan_in\[$index\]"] [lindex $chain 0] $index]
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $previous
    }
    puts $report "$index $position $clock [$inst getName]"
    incr position
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  release_port $block $out
  $out connect $previous
  puts [format "scan stitch: chain %2d on %-8s %4d flops, %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
