# chains of the start, in order
set chains [dict create]
set record [open $::env(ECO_BASE_SCAN)]
while {[gets $record line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> index position clock name]} {
    error "scan insert: cannot read '$line' in $::env(ECO_BASE_SCAN)"
  }
  dict lappend chains $index [list $clock $name]
}
close $record

# the flop after each flop of a chain
set following [dict create]
set clock_of [dict create]
dict for {index links} $chains {
  for {set position 0} {$position < [llength $links]} {incr position} {
    lassign [lindex $links $position] clock name
    dict set clock_of $name $clock
    if {$position + 1 < [llength $links]} {
      dict set following $name [lindex [lindex $links [expr {$position + 1}]] 1]
    }
  }
}

dict for {name source} $new_flops {
  set flop [dict get $created $name]
  if {$source eq ""} {
    error "scan insert: new flop $name has no clock in the patch"
  }

  # nearest flop of the start on the same clock source that has a successor
  set place [center $flop]
  set best ""
  dict for {candidate next} $following {
    set inst [$block findInst $candidate]
    if {$inst eq "NULL"} {
      error "scan insert: no flop $candidate of the chain record in the layout"
    }
    set gap [distance $place [center $inst]]
    if {$best ne "" && $gap >= $best_gap} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne $source} {
      continue
    }
    set best $inst
    set best_gap $gap
  }
  if {$best eq ""} {
    error "scan insert: no flop of the start on $source for $name"
  }

  # clock leaf and scan enable of that flop
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict set touched [$leaf getName] $leaf

  # into the chain after it
  set next [$block findInst [dict get $following [$best getName]]]
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  [$flop findITerm SI] connect $link
  $next_si disconnect
  set output [[$flop findITerm QN] getNet]
  $next_si connect $output
  dict set touched [$link getName] $link
  dict set touched [$output getName] $output
  dict set following $name [$next getName]
  dict set following [$best getName] $name
  dict set clock_of $name [dict get $clock_of [$best getName]]
  puts "scan insert: $name after [$best getName], [format %.1f [expr {double($best_gap) / $dbu}]] um away"
}

# chain record of the patched layout, in the form of the start's
set record [open $::env(RESULTS_DIR)/5_cts.scan w]
dict for {index links} $chains {
  set name [lindex [lindex $links 0] 1]
  set position 0
  while {1} {
    puts $record "$index $position [dict get $clock_of $name] $name"
    incr position
    if {![dict exists $following $name]} {
      break
    }
    set name [dict get $following $name]
  }
}
close $record
