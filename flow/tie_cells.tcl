set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster $::env(TIE_HIGH_CELL)]
if {$tie_master eq "NULL"} {
  error "tie cells: no master $::env(TIE_HIGH_CELL)"
}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# Put a tie cell on the free site nearest the macro's pin edge, in the row
# at the pins' mean height, and fix it there.
proc place_tie {tie side macro_box y} {
  set block [ord::get_db_block]
  set width [[$tie getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y} {
      continue
    }
    if {$side eq "west" && [$box xMax] <= [$macro_box xMin] || $side eq "east" && [$box xMin] >= [$macro_box xMax]} {
      lappend rows $row
    }
  }
  if {$side eq "west"} {
    set row [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] xMax] - [[$a getBBox] xMax]}}}} $rows] 0]
  } else {
    set row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows] 0]
  }
  if {$row eq ""} {
    error "tie cells: no row beside [$tie getName]"
  }
  set row_box [$row getBBox]
  set step [$row getSpacing]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || $inst eq $tie} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
        && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set sites [expr {([$row_box xMax] - [$row_box xMin]) / $step}]
  for {set index 0} {$index < $sites} {incr index} {
    if {$side eq "west"} {
      set x [expr {[$row_box xMax] - $width - $index * $step}]
    } else {
      set x [expr {[$row_box xMin] + $index * $step}]
    }
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      break
    }
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
    if {$free} {
      $tie setOrient [$row getOrient]
      $tie setLocation $x [$row_box yMin]
      $tie setPlacementStatus FIRM
      return
    }
  }
  error "tie cells: no free site beside [$tie getName]"
}

# The constant write masks of every macro come from one tie
# net across the die, which repair would split into a buffer for each pin.
# Each macro gets its own tie cell beside its pins instead.
set old_nets {}
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp $::env(MACRO_TIE_HIGH_PINS) [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  # the pins must hang on a tie-high cell and nothing else
  foreach iterm $pins {
    set net [$iterm getNet]
    if {[lsearch -exact $old_nets $net] < 0} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
          error "tie cells: [$inst getName]/[[$iterm getMTerm] getName] is driven by [[$driver getInst] getName]"
        }
      }
      lappend old_nets $net
    }
  }

  # Repair parts a tie net of more than a few loads into a buffer for each
  # pin, so the net and its cell are kept as they are. The pins are static
  # and short.
  # the cell and its net get different names, since a netlist writer gives
  # both to one Verilog scope
  set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set tie [odb::dbInst_create $block $tie_master "tie_cell_$name"]
  set net [odb::dbNet_create $block "tie_high_$name"]
  [$tie findITerm $tie_pin] connect $net
  set y_sum 0
  set x_sum 0
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$x_sum / [llength $pins]}]
  set pin_y [expr {$y_sum / [llength $pins]}]
  set macro_box [$inst getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set side west
  } else {
    set side east
  }
  place_tie $tie $side $macro_box $pin_y
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  incr ties
}

# drop the shared tie and its net once they drive nothing
foreach net $old_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $ties tie-high cells, one beside each macro's pins; [llength $old_nets] shared tie nets replaced"
