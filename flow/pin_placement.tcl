set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo_x [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set halo_y [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

# free span of each edge, from the placed macros
set west_limit [$die xMin]
set east_limit [$die xMax]
set west_stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $die_centre} {
    set west_limit [expr {max($west_limit, [$box xMax] + $halo_x)}]
    lappend west_stacks [list [$box yMin] [$box yMax]]
  } else {
    set east_limit [expr {min($east_limit, [$box xMin] - $halo_x)}]
  }
}

# widest gap between the west macros
set west_low 0
set west_high 0
set previous_top [[$block getCoreArea] yMin]
foreach stack [concat [lsort -integer -index 0 $west_stacks] [list [list [[$block getCoreArea] yMax] 0]]] {
  lassign $stack bottom top
  if {$bottom - $previous_top > $west_high - $west_low} {
    set west_low $previous_top
    set west_high $bottom
  }
  set previous_top [expr {max($previous_top, $top)}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread the pins evenly over the free tracks of the span, and fail when the
# span has fewer tracks than pins.
proc place_pin_row {pins layer_name edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend free $track
    }
  }
  if {[llength $free] < [llength $pins]} {
    error "pin placement: [llength $pins] pins on the $edge edge, [llength $free] $layer_name tracks"
  }

  # pins of the least area, centred half their length inside the die
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {2.0 * [$layer getPitch] / $dbu}]
  set die [$block getDieArea]
  set step [expr {double([llength $free]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set track [expr {double([lindex $free [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
    switch $edge {
      north {set location [list $track [expr {double([$die yMax]) / $dbu - $length / 2}]]}
      south {set location [list $track [expr {double([$die yMin]) / $dbu + $length / 2}]]}
      west  {set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $track]}
    }
    if {$edge eq "west"} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pin placement: %4d pins on the %s edge, %s, %.2f tracks apart from %.3f to %.3f um" \
    [llength $pins] $edge $layer_name $step [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# north: decode slots in slot order, thread, ready and power-down in the middle
set dec_slot [bus_bits dec_slot 1120]
set north [concat [lrange $dec_slot 0 559] \
  dec_thread [bus_bits dec_ready 2] [bus_bits dec_power_down 2] \
  [lrange $dec_slot 560 end]]
place_pin_row $north $::env(IO_PLACER_V) north $west_limit $east_limit

# south: allocation slots in slot order, stall in the middle
set alloc_slot [bus_bits alloc_slot 1200]
set south [concat [lrange $alloc_slot 0 599] alloc_stall [lrange $alloc_slot 600 end]]
place_pin_row $south $::env(IO_PLACER_V) south $west_limit $east_limit

# West: the clocks, resets, redirect and scan enable sit in the gap between
# the banks and reach the centre there. The register port lies above the gap
# and the scan data below it. Both are slow and cross the macros on M6.
set core [$block getCoreArea]
set west_groups [dict create \
  gap {core_clk core_rst_n cfg_clk cfg_rst_n redirect_valid redirect_thread scan_en} \
  above {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} \
  below {scan_in scan_out}]
set west_spans [dict create \
  gap [list [expr {$west_low + $halo_y}] [expr {$west_high - $halo_y}]] \
  above [list $west_high [$core yMax]] \
  below [list [$core yMin] $west_low]]
set placed [concat $north $south]
dict for {group bases} $west_groups {
  set pins {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} stem
      if {$stem eq $base} {
        lappend bits [$bterm getName]
      }
    }
    set pins [concat $pins [lsort -dictionary $bits]]
  }
  if {$group eq "above"} {
    set pins [lreverse $pins]
  }
  lassign [dict get $west_spans $group] low high
  place_pin_row $pins $::env(IO_PLACER_H) west $low $high
  set placed [concat $placed $pins]
}

# every signal port has a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pin placement: port [$bterm getName] has no edge"
  }
}
