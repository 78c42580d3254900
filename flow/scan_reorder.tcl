set block [ord::get_db_block]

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

proc qn_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The group of a flop is the net ahead of its leaf buffer, so that a link
# inside a group shares the clock path down to that buffer.
proc clock_group {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    return [$net getName]
  }
  return [[lindex $inputs 0] getName]
}

# Shorten a path of {location instance} steps by reversing stretches of it
# (2-opt). The first step stays where it is and the last is free.
proc untangle {path} {
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $path $i 0]
      set b [lindex $path [expr {$i + 1}] 0]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $path $j 0]
        if {$j + 1 < $count} {
          set d [lindex $path [expr {$j + 1}] 0]
          set gain [expr {[distance $a $b] + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
        } else {
          set gain [expr {[distance $a $b] - [distance $a $c]}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path [expr {$i + 1}] 0]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Take out a net that feeds nothing any more, with the buffers and inverters
# that only drove it.
proc release_net {net} {
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$inst isDoNotTouch]} {
        $driver disconnect
        odb::dbNet_destroy $net
        return
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return
      }
      set next [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# chains of the placement stitch
set record [open $::env(RESULTS_DIR)/3_place.scan]
set chains [dict create]
while {[gets $record line] >= 0} {
  if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> index position clock name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: no flop $name"
    }
    dict lappend chains $index $inst
    dict set chain_clock $index $clock
  }
}
close $record
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  error "scan reorder: [dict size $chains] chains in 3_place.scan, $::env(SCAN_CHAINS) wanted"
}

# Each domain's flops are grouped by their clock branch. The groups are taken
# in bands across the core, alternately west to east and east to west by
# their centers, and each group's flops nearest first, so that a chain leaves
# a branch only between groups.
set core_bottom [[$block getCoreArea] yMin]
set band [expr {round($::env(SCAN_GROUP_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
set new_chains {}
set old_nets {}
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  set flops {}
  dict for {index chain} $chains {
    if {[dict get $chain_clock $index] eq $clock} {
      lappend flops {*}$chain
    }
  }
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group [[$inst findITerm CLK] getNet]] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $members]}]
    set row [expr {($y / [llength $members] - $core_bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }

  set ordered {}
  set here [center [lindex $flops 0]]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set members {}
    foreach inst [dict get $groups [lindex $entry 2]] {
      lappend members [list [center $inst] $inst]
    }
    set path [list [list $here ""]]
    while {[llength $members] > 0} {
      set nearest 0
      for {set i 1} {$i < [llength $members]} {incr i} {
        if {[distance $here [lindex $members $i 0]] < [distance $here [lindex $members $nearest 0]]} {
          set nearest $i
        }
      }
      lappend path [lindex $members $nearest]
      set here [lindex $members $nearest 0]
      set members [lreplace $members $nearest $nearest]
    }
    foreach step [lrange [untangle $path] 1 end] {
      lappend ordered [lindex $step 1]
    }
    set here [center [lindex $ordered end]]
  }

  # equal lengths, and no chain ends on a synchronizer's first stage
  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && [regexp $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan reorder: chain of $clock holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [concat [lreplace $chain $swap $swap] [list $moved]]
    }
    lappend new_chains [list $clock $chain]
  }
}

# restitch
set record [open $::env(RESULTS_DIR)/5_cts.scan w]
set index 0
set links 0
set crossings 0
foreach entry $new_chains {
  lassign $entry clock chain

  # the scan input's delay cell follows the chain's new first flop
  set delay_cell [$block findInst "scan_in_delay_$index"]
  if {$delay_cell eq "NULL"} {
    error "scan reorder: no scan_in_delay_$index"
  }
  set previous [[$delay_cell findITerm Y] getNet]
  set box [[lindex $chain 0] getBBox]
  $delay_cell setLocation [$box xMin] [$box yMin]
  $delay_cell setPlacementStatus PLACED

  set position 0
  set previous_leaf ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
      }
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    if {$previous_leaf ne ""} {
      incr links
    }
    set previous_leaf $leaf
    set previous [qn_net $block $inst]
    puts $record "$index $position $clock [$inst getName]"
    incr position
  }

  # scan_out takes the new last flop, through its port buffer where it has one
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set old [$iterm getNet]
        if {$old ne $previous} {
          $iterm disconnect
          $iterm connect $previous
          lappend old_nets [$old getName]
        }
      }
    }
  } elseif {$port_net ne $previous} {
    $port disconnect
    $port connect $previous
    lappend old_nets [$port_net getName]
  }
  incr index
}
close $record

set released 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] == 0} {
    release_net $net
    incr released
  }
}
puts "scan reorder: $index chains, $crossings of $links links between leaf nets, $released nets released"
