# Highlights are drawn only by the layout viewer, so the design is read here
# and this file runs a second time inside the viewer.
if {![gui::enabled]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/3_place.def
  gui::show [list source [info script]] false
} else {
  set block [ord::get_db_block]

  # units by the hierarchical prefix of their registers
  set unit_groups {
    u_input write
    u_read_ctrl read u_read_xbar read u_bundle read g_bank read
    u_lsd loop u_entry_state loop
  }
  array set group {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set group($inst) spare
      continue
    }
    regexp {^[^./]+} [$inst getName] prefix
    regsub {\\?\[.*} $prefix {} prefix
    if {[dict exists $unit_groups $prefix]} {
      set group($inst) [dict get $unit_groups $prefix]
      lappend queue $inst
    } elseif {$prefix ne [$inst getName]} {
      set group($inst) other
      lappend queue $inst
    }
  }

  # The bank's own register holds the read row, but its write decode and the
  # write aligner have no registers, so the macro write pins count as the
  # write side and the read address pins as the read side. The bundle's
  # output drivers belong to the read side.
  set sinks {}
  foreach bterm [$block getBTerms] {
    if {[string match alloc_slot* [$bterm getName]]} {
      lappend sinks [$bterm getNet] read
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      switch -glob -- [[$iterm getMTerm] getName] {
        wdata_in* - waddr_in* - wen_in* {
          lappend sinks $net write
        }
        raddr_in* - ren_in* {
          lappend sinks $net read
        }
      }
    }
  }

  # Gates take the unit of the nearest register or macro pin in their fanout,
  # found breadth first through the data inputs. Clock, scan enable and scan
  # inputs are not followed, so their buffers stay with the other logic.
  proc claim_driver {net label} {
    global group claimed
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      if {![info exists group($driver)] && ![[$driver getMaster] isBlock]} {
        set group($driver) $label
        lappend claimed $driver
      }
    }
  }

  set claimed {}
  foreach {net label} $sinks {
    claim_driver $net $label
  }
  set queue [concat $queue $claimed]
  while {[llength $queue]} {
    set claimed {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI}} {
          continue
        }
        claim_driver $net $group($inst)
      }
    }
    set queue $claimed
  }

  # scan and clock buffers, tie cells and the drivers of other ports
  foreach inst [$block getInsts] {
    if {![info exists group($inst)] && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set group($inst) other
    }
  }

  # one highlight colour per group, the macros in blue
  set colours {read 0 write 1 other 2 loop 3 spare 4}
  set counts {}
  foreach {inst label} [array get group] {
    dict incr counts $label
    if {[dict exists $colours $label]} {
      gui::highlight_inst [$inst getName] [dict get $colours $label]
    }
  }
  dict for {label count} $counts {
    puts "floorplan image: $count cells of the $label group"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 7
    }
  }

  # macros, cells and the M6 and M7 straps, without routing or the lower grid
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set image $::env(RESULTS_DIR)/floorplan
  save_image -area [list 0 0 $die_width $die_height] -width 1200 $image.ppm

  # spare clusters by the index in their names
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
      set box [$inst getBBox]
      if {![dict exists $clusters $index]} {
        dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [dict get $clusters $index] left bottom right top
      dict set clusters $index [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
  }

  # The viewer blends every cell edge into tens of thousands of colours,
  # which makes a PNG of over a megabyte. The picture is written again with
  # 32 colours, one for each of the commonest bins of 32 levels a channel,
  # and every other colour takes the nearest of them.
  set channel [open $image.ppm rb]
  set data [read $channel]
  close $channel
  file delete $image.ppm
  if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    error "floorplan image: $image.ppm is not a binary PPM of 8 bits a channel"
  }
  set pixels [string range $data [string length $header] end]
  set length [string length $pixels]

  # Highlights are drawn translucent, which leaves clusters of a few cells
  # too faint to see, so each cluster is painted over in white, at least
  # 1.5 um square.
  set scale [expr {$width / $die_width}]
  set white [binary format cucucu 255 255 255]
  dict for {index box} $clusters {
    lassign $box left bottom right top
    set centre_x [expr {($left + $right) / 2.0 / $dbu}]
    set centre_y [expr {($bottom + $top) / 2.0 / $dbu}]
    set half_x [expr {max(0.75, ($right - $left) / 2.0 / $dbu)}]
    set half_y [expr {max(0.75, ($top - $bottom) / 2.0 / $dbu)}]
    set first_column [expr {max(0, int(($centre_x - $half_x) * $scale))}]
    set last_column [expr {min($width - 1, int(($centre_x + $half_x) * $scale))}]
    set first_row [expr {max(0, int(($die_height - $centre_y - $half_y) * $scale))}]
    set last_row [expr {min($height - 1, int(($die_height - $centre_y + $half_y) * $scale))}]
    set run [string repeat $white [expr {$last_column - $first_column + 1}]]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set offset [expr {3 * ($row * $width + $first_column)}]
      set pixels [string replace $pixels $offset [expr {$offset + [string length $run] - 1}] $run]
    }
  }

  set frequency [dict create]
  for {set offset 0} {$offset < $length} {incr offset 3} {
    dict incr frequency [string range $pixels $offset $offset+2]
  }
  set bin_count [dict create]
  set bin_colour [dict create]
  foreach {colour count} [lsort -stride 2 -index 1 -integer -decreasing $frequency] {
    binary scan $colour cucucu red green blue
    set bin [list [expr {$red >> 5}] [expr {$green >> 5}] [expr {$blue >> 5}]]
    dict incr bin_count $bin $count
    if {![dict exists $bin_colour $bin]} {
      dict set bin_colour $bin $colour
    }
  }
  set palette {}
  set rgb_palette {}
  foreach {bin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bin_count] 0 63] {
    set colour [dict get $bin_colour $bin]
    append palette $colour
    binary scan $colour cucucu red green blue
    lappend rgb_palette [list $red $green $blue]
  }

  set palette_index [dict create]
  foreach colour [dict keys $frequency] {
    binary scan $colour cucucu red green blue
    set nearest 0
    set nearest_distance inf
    set index 0
    foreach entry $rgb_palette {
      lassign $entry palette_red palette_green palette_blue
      set distance [expr {($red - $palette_red) ** 2 + ($green - $palette_green) ** 2 + ($blue - $palette_blue) ** 2}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    dict set palette_index $colour [binary format cu $nearest]
  }

  set rows {}
  set stride [expr {3 * $width}]
  for {set offset 0} {$offset < $length} {incr offset 3} {
    if {$offset % $stride == 0} {
      append rows \0
    }
    append rows [dict get $palette_index [string range $pixels $offset $offset+2]]
  }

  set channel [open $image.png wb]
  puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
  foreach {type body} [list IHDR [binary format IIccccc $width $height 8 3 0 0 0] PLTE $palette \
      IDAT [zlib compress $rows 9] IEND {}] {
    puts -nonewline $channel [binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]]
  }
  close $channel
}
