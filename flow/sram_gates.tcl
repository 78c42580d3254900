set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Put a gate on the free site nearest the macro's pin edge, outside its
# halo, in the row nearest the pins' mean height, and fix it there.
proc place_beside {gate side macro_box halo y} {
  set block [ord::get_db_block]
  set width [[$gate getMaster] getWidth]
  set edge [expr {$side eq "west" ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
  set rows {}
  set narrowest [expr {round($::env(SRAM_GATE_ROW_WIDTH) * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $narrowest} {
      continue
    }
    if {$side eq "west" && [$box xMin] + $width <= $edge || $side eq "east" && [$box xMax] - $width >= $edge} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set step [$row getSpacing]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || $inst eq $gate} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
          && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }

    # the sites nearest the macro's halo, within a few gate widths of it
    if {$side eq "west"} {
      set first [expr {[$row_box xMin] + (min($edge, [$row_box xMax]) - $width - [$row_box xMin]) / $step * $step}]
    } else {
      set first [expr {[$row_box xMin] + (max($edge, [$row_box xMin]) - [$row_box xMin] + $step - 1) / $step * $step}]
    }
    set sites [expr {4 * $width / $step}]
    for {set index 0} {$index < $sites} {incr index} {
      if {$side eq "west"} {
        set x [expr {$first - $index * $step}]
      } else {
        set x [expr {$first + $index * $step}]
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
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$row_box yMin]
        $gate setPlacementStatus FIRM
        return
      }
    }
  }
  error "sram gates: no free site beside [$gate getName]"
}

# The clock gates of each bank drive only its macros' clock pins and the
# read rows, so each is fixed beside those pins ahead of global placement.
# Left free, legalization moved the gates of the outer columns out of the
# blocked channel, and timing repair drew the read gates toward the stall.
# The gates of an outer column's bank sit at the inner column's face, not in
# the channel strip beside the pins, which would take the stall's path
# across the inner column.
set gates 0
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(MACRO_MASTER)
          && [lsearch -exact $::env(MACRO_CLOCK_PINS) [[$load getMTerm] getName]] >= 0} {
        lappend pins $load
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$x_sum / [llength $pins]}]
  set pin_y [expr {$y_sum / [llength $pins]}]
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set side west
  } else {
    set side east
  }
  place_beside $inst $side $macro_box $halo $pin_y
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts [format "sram gates: %-40s %2d pins, at %.3f %.3f" [$inst getName] [llength $pins] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr gates
  incr covered [llength $pins]
}

set macros [llength [get_cells -filter "ref_name == $::env(MACRO_MASTER)"]]
set expected [expr {$macros * [llength $::env(MACRO_CLOCK_PINS)]}]
if {$covered != $expected} {
  error "sram gates: $covered of $expected SRAM clock pins are driven by a clock gate"
}
puts "sram gates: $gates gates fixed beside $covered SRAM clock pins"
