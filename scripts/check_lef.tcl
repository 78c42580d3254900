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

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}

proc ports {count} {
  return [expr {$count == 1 ? "1 port" : "$count ports"}]
}

# a few names, then the count of the rest
proc name_list {names} {
  set shown [lrange [lsort -dictionary $names] 0 7]
  if {[llength $names] > 8} {
    lappend shown "and [expr {[llength $names] - 8}] more"
  }
  return [join $shown ", "]
}

if {[llength $argv] != 1} {
  puts "FAIL lef parse: usage: tclsh check_lef.tcl FILE.lef"
  exit 1
}
set lef_file [lindex $argv 0]

# outline of the settings, the standard or a derivative by OUTLINE
set outline standard
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set outline $::env(OUTLINE)
}
set settings [file join [file dirname [file normalize [info script]]] .. flow settings floorplan.tcl]
if {[catch {source $settings} message]} {
  puts "FAIL lef size: cannot read $settings: $message"
  exit 1
}
if {![info exists ::env(DIE_AREA)] || [llength $::env(DIE_AREA)] != 4} {
  puts "FAIL lef size: $settings sets no DIE_AREA of four numbers"
  exit 1
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# tokens with their line numbers
if {[catch {open $lef_file} channel]} {
  puts "FAIL lef parse: $channel"
  exit 1
}
set tokens {}
set lines {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  foreach token [regexp -all -inline {"[^"]*"|;|[^\s;]+} $line] {
    lappend tokens $token
    lappend lines $line_number
  }
}
close $channel
set token_count [llength $tokens]
set position 0

proc peek {} {
  global tokens position
  return [lindex $tokens $position]
}

proc next_token {} {
  global tokens position
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc parse_error {text} {
  global lines position token_count
  set line [lindex $lines [expr {max(min($position, $token_count) - 1, 0)}]]
  return -code error "line $line: $text"
}

# the tokens up to the next semicolon, which is consumed
proc statement {} {
  global position token_count
  set words {}
  while {$position < $token_count} {
    set token [next_token]
    if {$token eq ";"} {
      return $words
    }
    lappend words $token
  }
  parse_error "statement not closed by a semicolon"
}

proc skip_section {name} {
  global position token_count
  while {$position < $token_count} {
    if {[next_token] eq "END" && [peek] eq $name} {
      next_token
      return
    }
  }
  parse_error "$name not closed"
}

# A shape is {owner layer x0 y0 x1 y1 kind}, in database units, where the
# owner is the pin name or empty for an obstruction, and a polygon is taken
# as its bounding box.
proc geometry {owner} {
  global position token_count shapes dbu
  set layer ""
  while {$position < $token_count} {
    set keyword [next_token]
    switch -- $keyword {
      END {
        return
      }
      LAYER {
        set layer [lindex [statement] 0]
      }
      RECT - POLYGON {
        set words [statement]
        if {[lindex $words 0] eq "MASK"} {
          set words [lrange $words 2 end]
        }
        set count [llength $words]
        if {$layer eq "" || ($keyword eq "RECT" && $count != 4) || ($keyword eq "POLYGON" && ($count < 6 || $count % 2))} {
          parse_error "$keyword without a layer or with $count coordinates"
        }
        set xs {}
        set ys {}
        foreach {x y} $words {
          if {![string is double -strict $x] || ![string is double -strict $y]} {
            parse_error "$keyword coordinate $x $y"
          }
          lappend xs [expr {round($x * $dbu)}]
          lappend ys [expr {round($y * $dbu)}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lappend shapes [list $owner $layer [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] $keyword]
      }
      CLASS - WIDTH {
        statement
      }
      default {
        parse_error "$keyword in the geometry of [expr {$owner eq {} ? {OBS} : $owner}]"
      }
    }
  }
  parse_error "geometry not closed"
}

proc pin {name} {
  global position token_count pin_use pin_names
  lappend pin_names $name
  set pin_use($name) SIGNAL
  while {$position < $token_count} {
    set keyword [next_token]
    switch -glob -- $keyword {
      END {
        if {[next_token] ne $name} {
          parse_error "PIN $name closed by another name"
        }
        return
      }
      PORT {
        geometry $name
      }
      USE {
        set pin_use($name) [lindex [statement] 0]
      }
      DIRECTION - SHAPE - ANTENNA* - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY -
      MUSTJOIN - PROPERTY {
        statement
      }
      default {
        parse_error "$keyword in PIN $name"
      }
    }
  }
  parse_error "PIN $name not closed"
}

proc macro {name} {
  global position token_count size origin
  while {$position < $token_count} {
    set keyword [next_token]
    switch -- $keyword {
      END {
        if {[next_token] ne $name} {
          parse_error "MACRO $name closed by another name"
        }
        return
      }
      SIZE {
        set words [statement]
        if {[llength $words] != 3 || [lindex $words 1] ne "BY" ||
            ![string is double -strict [lindex $words 0]] || ![string is double -strict [lindex $words 2]]} {
          parse_error "SIZE [join $words]"
        }
        set size [list [lindex $words 0] [lindex $words 2]]
      }
      ORIGIN {
        set origin [statement]
      }
      PIN {
        pin [next_token]
      }
      OBS {
        geometry ""
      }
      CLASS - FOREIGN - SYMMETRY - SITE - SOURCE - EEQ - LEQ - PROPERTY - FIXEDMASK {
        statement
      }
      default {
        parse_error "$keyword in MACRO $name"
      }
    }
  }
  parse_error "MACRO $name not closed"
}

set dbu 1000
set macros {}
set shapes {}
set pin_names {}
set size {}
set origin {0 0}
set library_closed 0
set parse [catch {
  while {$position < $token_count && !$library_closed} {
    set keyword [next_token]
    switch -- $keyword {
      VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
        statement
      }
      UNITS {
        while {$position < $token_count && [peek] ne "END"} {
          set words [statement]
          if {[lindex $words 0] eq "DATABASE"} {
            set dbu [lindex $words 2]
          }
        }
        next_token
        next_token
      }
      PROPERTYDEFINITIONS {
        skip_section PROPERTYDEFINITIONS
      }
      MACRO {
        set name [next_token]
        lappend macros $name
        macro $name
      }
      END {
        if {[next_token] eq "LIBRARY"} {
          set library_closed 1
        } else {
          parse_error "END outside a section"
        }
      }
      default {
        parse_error "$keyword at the top level"
      }
    }
  }
  if {!$library_closed} {
    parse_error "no END LIBRARY"
  }
} message]
if {$parse} {
  result "lef parse" 0 "$lef_file $message"
}
if {[llength $macros] != 1} {
  result "lef parse" 0 "$lef_file holds [llength $macros] macros, not exactly one"
}
if {$failures} {
  finish
}
result "lef parse" 1 "macro [lindex $macros 0], [llength $pin_names] pins and [llength $shapes] shapes"

# size
set width [expr {round(($die_x1 - $die_x0) * $dbu)}]
set height [expr {round(($die_y1 - $die_y0) * $dbu)}]
set expected [format "%g x %g um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[llength $size] != 2} {
  result "lef size" 0 "no SIZE, expected $expected"
} elseif {round([lindex $size 0] * $dbu) != $width || round([lindex $size 1] * $dbu) != $height} {
  result "lef size" 0 "SIZE [lindex $size 0] x [lindex $size 1] um, expected the $outline die of $expected"
} elseif {[llength $origin] != 2 || [lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
  result "lef size" 0 "ORIGIN [join $origin], expected 0 0"
} else {
  result "lef size" 1 "SIZE $expected as the $outline die"
}

# port groups
set groups {
  north M5 {dec_slot dec_thread dec_ready dec_power_down}
  south M5 {alloc_slot alloc_stall}
  west M4 {core_clk core_rst_n cfg_clk cfg_rst_n redirect_valid redirect_thread scan_en reg_* scan_in scan_out}
  supply M7 {VDD VSS}
}
foreach {group layer patterns} $groups {
  set group_layer($group) $layer
}
set problems 0
set pin_group [dict create]
set unmatched {}
set ambiguous {}
set matches [dict create]
foreach name $pin_names {
  regsub {\[[0-9]+\]$} $name {} base
  set found {}
  foreach {group layer patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found $group
        dict lappend matches $pattern $name
      }
    }
  }
  if {[llength $found] == 0} {
    lappend unmatched $name
  } elseif {[llength $found] > 1} {
    lappend ambiguous "$name ([join $found /])"
  } else {
    dict set pin_group $name [lindex $found 0]
  }
}
if {[llength $unmatched]} {
  result "lef pin groups" 0 "[ports [llength $unmatched]] in no group: [name_list $unmatched]"
  incr problems
}
if {[llength $ambiguous]} {
  result "lef pin groups" 0 "[ports [llength $ambiguous]] in more than one group: [name_list $ambiguous]"
  incr problems
}
foreach {group layer patterns} $groups {
  foreach pattern $patterns {
    if {![dict exists $matches $pattern]} {
      result "lef pin groups" 0 "no port of the $group group matches $pattern"
      incr problems
    }
  }
}
if {!$problems} {
  set counts {}
  foreach {group layer patterns} $groups {
    set count [llength [lsearch -all [dict values $pin_group] $group]]
    lappend counts "$count $group"
  }
  result "lef pin groups" 1 "every port in exactly one group, every group present ([join $counts {, }])"
}

# pin shapes by pin
set pin_shapes [dict create]
foreach shape $shapes {
  set owner [lindex $shape 0]
  if {$owner ne ""} {
    dict lappend pin_shapes $owner $shape
  }
}

proc edges_of {shape} {
  global width height
  lassign $shape owner layer x0 y0 x1 y1
  set edges {}
  if {$y1 == $height} {
    lappend edges north
  }
  if {$y0 == 0} {
    lappend edges south
  }
  if {$x0 == 0} {
    lappend edges west
  }
  if {$x1 == $width} {
    lappend edges east
  }
  return $edges
}

# edges and layers
set edge_problems [dict create]
set layer_problems [dict create]
set east {}
foreach name $pin_names {
  if {![dict exists $pin_group $name]} {
    if {[dict exists $pin_shapes $name]} {
      foreach shape [dict get $pin_shapes $name] {
        if {"east" in [edges_of $shape]} {
          lappend east $name
          break
        }
      }
    }
    continue
  }
  set group [dict get $pin_group $name]
  set expected_layer $group_layer($group)
  if {![dict exists $pin_shapes $name]} {
    dict lappend edge_problems "the $group group without a shape" $name
    continue
  }
  set edges {}
  set layers {}
  set outside 0
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape owner layer x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      set outside 1
    }
    lappend edges {*}[edges_of $shape]
    lappend layers $layer
  }
  if {$outside} {
    dict lappend edge_problems "the $group group outside the outline" $name
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {$group eq "supply" && "east" in $edges} {
    lappend east $name
  }
  if {$group ne "supply" && $edges ne [list $group]} {
    set where [expr {[llength $edges] ? "at the [join $edges { and }] edge" : "off the edges"}]
    dict lappend edge_problems "the $group group $where" $name
  }
  if {$layers ne [list $expected_layer]} {
    dict lappend layer_problems "the $group group on [join $layers {, }], not $expected_layer" $name
  }
}
dict for {problem names} $edge_problems {
  result "lef pin edges" 0 "[ports [llength $names]] of $problem: [name_list $names]"
}
if {[llength $east]} {
  result "lef pin edges" 0 "[ports [llength $east]] at the east edge: [name_list $east]"
}
if {![dict size $edge_problems] && ![llength $east]} {
  result "lef pin edges" 1 "every signal port at its group's edge (north, south or west), none at the east edge"
}
dict for {problem names} $layer_problems {
  result "lef pin layers" 0 "[ports [llength $names]] of $problem: [name_list $names]"
}
if {![dict size $layer_problems]} {
  result "lef pin layers" 1 "north and south on M5, west on M4, VDD and VSS on M7"
}

# Slot order west to east on the long edges, with the bus-level pins
# between the two middle slots. The bus widths come from the abstract.
proc pin_x {name} {
  global pin_shapes
  if {![dict exists $pin_shapes $name]} {
    return ""
  }
  lassign [lindex [dict get $pin_shapes $name] 0] owner layer x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}
set disorder {}
set spans {}
foreach {bus centre_patterns} {dec_slot {dec_thread dec_ready* dec_power_down*} alloc_slot {alloc_stall}} {
  set width [llength [lsearch -all -glob $pin_names "$bus\\\[*"]]
  if {$width < 2} {
    lappend disorder "$bus has $width pins"
    continue
  }
  set previous ""
  for {set bit 0} {$bit < $width} {incr bit} {
    set x [pin_x "$bus\[$bit\]"]
    if {$x eq "" || ($previous ne "" && $x <= $previous)} {
      lappend disorder "$bus\[$bit\] out of order"
      break
    }
    set previous $x
  }
  set middle [expr {$width / 2}]
  set low [pin_x "$bus\[[expr {$middle - 1}]\]"]
  set high [pin_x "$bus\[$middle\]"]
  lappend spans [format "%s from %.3f to %.3f um" $bus [expr {[pin_x "$bus\[0\]"] / double($dbu)}] \
    [expr {[pin_x "$bus\[[expr {$width - 1}]\]"] / double($dbu)}]]
  foreach pattern $centre_patterns {
    foreach name [lsearch -all -inline -glob $pin_names $pattern] {
      set x [pin_x $name]
      if {$x eq "" || $low eq "" || $high eq "" || $x <= $low || $x >= $high} {
        lappend disorder "$name off the centre of $bus"
      }
    }
  }
}
if {[llength $disorder]} {
  result "lef slot order" 0 [join [lrange $disorder 0 3] ", "]
} else {
  result "lef slot order" 1 "slot 0 west, ascending east, bus-level pins between the middle slots ([join $spans {, }])"
}

# supplies
set supply_problems {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {$name ni $pin_names} {
    lappend supply_problems "no $name pin"
  } elseif {$pin_use($name) ne $use} {
    lappend supply_problems "$name has USE $pin_use($name), not $use"
  } elseif {![dict exists $pin_shapes $name]} {
    lappend supply_problems "$name has no shape"
  }
}
foreach problem $supply_problems {
  result "lef supply pins" 0 $problem
}
if {![llength $supply_problems]} {
  result "lef supply pins" 1 [format "VDD (POWER) with %d straps and VSS (GROUND) with %d straps" \
    [llength [dict get $pin_shapes VDD]] [llength [dict get $pin_shapes VSS]]]
}

# Area of the outline that the rectangles leave open, by sweeping the
# vertical strips between their x coordinates.
proc open_area {rects} {
  global width height
  set xs [list 0 $width]
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, 0)}]
    set y0 [expr {max($y0, 0)}]
    set x1 [expr {min($x1, $width)}]
    set y1 [expr {min($y1, $height)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs $index+1]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 > $reach} {
        incr covered [expr {$y1 - max($y0, $reach)}]
        set reach $y1
      }
    }
    incr area [expr {($right - $left) * ($height - $covered)}]
  }
  return $area
}

# write_abstract_lef -bloat_occupied_layers writes one obstruction over the
# whole outline on each layer that the block uses, over the pins as well.
# A layer counts as covered when its obstructions and its own pin shapes
# together leave no part of the outline open, so an abstract that cuts the
# pins out of its obstruction passes, but any other gap fails, because the
# chip's router would take it as free. Polygons are not counted, since
# their bounding boxes can cover more than they do.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set obstructions [dict create]
set pin_rects [dict create]
foreach shape $shapes {
  lassign $shape owner layer x0 y0 x1 y1 kind
  if {$kind eq "POLYGON"} {
    continue
  } elseif {$owner eq ""} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  } else {
    dict lappend pin_rects $layer [list $x0 $y0 $x1 $y1]
  }
}
set scale [expr {double($dbu) * $dbu}]
set obstruction_ok 1
foreach layer $obstruction_layers {
  set rects {}
  if {[dict exists $obstructions $layer]} {
    set rects [dict get $obstructions $layer]
  }
  set open [open_area $rects]
  if {$open > 0 && [dict exists $pin_rects $layer]} {
    set open [open_area [concat $rects [dict get $pin_rects $layer]]]
  }
  if {$open > 0} {
    result "lef obstructions" 0 [format "%s leaves %.3f um2 of the outline open" $layer [expr {$open / $scale}]]
    set obstruction_ok 0
  }
}
if {$obstruction_ok} {
  result "lef obstructions" 1 "M1 to M7 each covered over the whole outline"
}

# nothing above M7
set upper [dict create]
foreach shape $shapes {
  set layer [lindex $shape 1]
  if {([regexp {^M([0-9]+)$} $layer -> level] && $level > 7) ||
      ([regexp {^V([0-9]+)$} $layer -> level] && $level >= 7) || $layer eq "Pad"} {
    dict incr upper $layer
  }
}
dict for {layer count} $upper {
  result "lef upper layers" 0 "[expr {$count == 1 ? "1 shape" : "$count shapes"}] on $layer"
}
if {![dict size $upper]} {
  result "lef upper layers" 1 "no shape on V7, M8, V8, M9 or above"
}

finish
