set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# The clock gates of each bank drive only its macros' clock pins and the
# read rows, so each sits beside those pins, at their mean height, and the
# gated net stays short. Global placement would draw them toward the read
# control and the stall instead.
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
    set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $inst setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "sram gates: %-40s %2d pins, at %.3f %.3f" [$inst getName] [llength $pins] \
    [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  incr gates
  incr covered [llength $pins]
}

set macros [llength [get_cells -filter "ref_name == $::env(MACRO_MASTER)"]]
set expected [expr {$macros * [llength $::env(MACRO_CLOCK_PINS)]}]
if {$covered != $expected} {
  error "sram gates: $covered of $expected SRAM clock pins are driven by a clock gate"
}
puts "sram gates: $gates gates beside $covered SRAM clock pins"
