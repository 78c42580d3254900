set usage "usage: tclsh compare_views.tcl -transition PS -load FF -periods {CLOCK PS ...} -tolerance_pct PCT\
  -cap_tolerance FF -report FILE \[-labels {A B}\] \[-groups {{NAME DIRECTION {PATTERN ...}} ...}\] DIR_A DIR_B"
set corners {slow typical fast}
set labels {standard compact}
set transition ""
set load ""
set periods {}
set tolerance_pct ""
set cap_tolerance ""
set report_file ""
set folders {}

# port groups, each closed by the parent against its worst figure
set groups {
  {dec_in input {dec_slot dec_thread}}
  {dec_out output {dec_ready dec_power_down}}
  {redirect input {redirect_valid redirect_thread}}
  {alloc_stall input {alloc_stall}}
  {alloc_slot output {alloc_slot}}
  {reg_out output {reg_ack reg_rdata}}
  {reg_in input {reg_*}}
  {scan_in input {scan_in scan_en} {period 10000 capacitance reported}}
  {scan_out output {scan_out} {period 10000}}
  {clocks input {core_clk cfg_clk} {capacitance reported}}
  {resets input {core_rst_n cfg_rst_n} {capacitance reported}}
}

# Scan ports are timed in shift mode alone, at 100 MHz, so their figures are
# judged against that period. The test, clock and reset inputs each come
# from a driver of the parent's own choice, so their capacitance is reported.
proc group_option {group_name option default} {
  set group [lsearch -inline -index 0 $::groups $group_name]
  set options [lindex $group 3]
  if {[dict exists $options $option]} {
    return [dict get $options $option]
  }
  return $default
}
set arguments_bad 0
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -glob -- $word {
    -transition {
      set argv [lassign $argv transition]
    }
    -load {
      set argv [lassign $argv load]
    }
    -periods {
      set argv [lassign $argv periods]
    }
    -tolerance_pct {
      set argv [lassign $argv tolerance_pct]
    }
    -cap_tolerance {
      set argv [lassign $argv cap_tolerance]
    }
    -report {
      set argv [lassign $argv report_file]
    }
    -labels {
      set argv [lassign $argv labels]
    }
    -groups {
      set argv [lassign $argv groups]
    }
    -* {
      set arguments_bad 1
    }
    default {
      lappend folders $word
    }
  }
}
foreach value [list $transition $load $tolerance_pct $cap_tolerance] {
  if {![string is double -strict $value] || $value < 0} {
    set arguments_bad 1
  }
}
if {[catch {dict size $periods} size] || $size == 0} {
  set arguments_bad 1
} else {
  dict for {clock period} $periods {
    if {![string is double -strict $period] || $period <= 0} {
      set arguments_bad 1
    }
  }
}
if {[catch {llength $groups} size] || $size == 0} {
  set arguments_bad 1
} else {
  foreach group $groups {
    if {[catch {llength $group} size] || $size ni {3 4} || [lindex $group 1] ni {input output} ||
        [catch {dict size [lindex $group 3]}]} {
      set arguments_bad 1
    }
  }
}
if {$arguments_bad || [llength $folders] != 2 || $report_file eq "" || [llength $labels] != 2} {
  puts "FAIL views: $usage"
  exit 1
}
lassign $labels label_a label_b

# the point at which every table is read, by template variable
set point [dict create \
  input_net_transition $transition \
  related_pin_transition $transition \
  constrained_pin_transition $transition \
  total_output_net_capacitance $load]

source [file join [file dirname [info script]] liberty_view.tcl]

# the report, a row for every compared value
set report [open $report_file w]
set tolerance_text [join [lmap {clock period} $periods {
  format "%s %.1f ps" $clock [expr {$period * $tolerance_pct / 100.0}]
}] ", "]
puts $report "$label_a against $label_b, tables read at $transition ps of transition and $load fF of load"
puts $report "tolerance $tolerance_pct% of the related clock's period ($tolerance_text), pin capacitance $cap_tolerance fF"
puts $report ""
puts $report "Per-pin values, for information. The verdict rests on the group figures below them."
puts $report ""
set row_format "%-20s %-8s %-38s %-16s %10s %10s %10s %9s  %s"
puts $report [format $row_format port corner arc table $label_a $label_b difference tolerance note]
proc row {port corner arc table a b change tolerance {note ""}} {
  global report row_format
  puts $report [format $row_format $port $corner $arc $table $a $b $change $tolerance $note]
}

set figure_names {setup "worst setup" hold "worst hold" earliest "earliest clock to output" latest "latest clock to output"}
set group_rows {}
set failed_corners 0
set verdicts {}
set fault_lists {}
foreach corner $corners {
  set faults {}
  set structure_faults {}
  set group_faults {}
  set capacitance_faults {}
  set counts [dict create pins 0 arcs 0 tables 0 extrapolated 0 capacitances 0]
  set outside_variables {}
  set worst_change 0.0
  set worst_place ""
  set views {}
  foreach folder $folders label $labels {
    set path [file join $folder uoq_$corner.lib]
    if {![file readable $path]} {
      lappend faults "no $label view $path"
      continue
    }
    if {[catch {read_view $path} view]} {
      lappend faults "$label view $path not read, $view"
      continue
    }
    lappend views $view
  }
  if {[llength $views] != 2} {
    row - $corner "not compared" - - - - -
    lappend group_rows [list - $corner "not compared" - - - - FAIL]
    set verdict "FAIL views $corner: [join $faults {; }]"
    puts $verdict
    lappend verdicts $verdict
    dict set fault_lists $corner $faults
    incr failed_corners
    continue
  }
  lassign $views view_a view_b

  # buses
  set buses_a [dict get $view_a buses]
  set buses_b [dict get $view_b buses]
  foreach name [lsort -unique [concat [dict keys $buses_a] [dict keys $buses_b]]] {
    if {![dict exists $buses_b $name]} {
      lappend structure_faults "bus $name missing in $label_b"
      row $name $corner bus - present missing - -
    } elseif {![dict exists $buses_a $name]} {
      lappend structure_faults "bus $name extra in $label_b"
      row $name $corner bus - missing present - -
    } else {
      foreach field {direction range} {
        set a [dict get $buses_a $name $field]
        set b [dict get $buses_b $name $field]
        if {$a ne $b} {
          lappend structure_faults "bus $name $field $a against $b"
          row $name $corner "bus $field" - [join $a :] [join $b :] differs -
        }
      }
    }
  }

  # pins, then their arcs and tables
  set pins_a [dict get $view_a pins]
  set pins_b [dict get $view_b pins]
  foreach name [lsort -dictionary -unique [concat [dict keys $pins_a] [dict keys $pins_b]]] {
    if {![dict exists $pins_b $name]} {
      lappend structure_faults "pin $name missing in $label_b"
      row $name $corner pin - present missing - -
      continue
    }
    if {![dict exists $pins_a $name]} {
      lappend structure_faults "pin $name extra in $label_b"
      row $name $corner pin - missing present - -
      continue
    }
    dict incr counts pins
    set pin_a [dict get $pins_a $name]
    set pin_b [dict get $pins_b $name]
    foreach field {direction bus clock} {
      if {[dict get $pin_a $field] ne [dict get $pin_b $field]} {
        lappend structure_faults "pin $name $field [dict get $pin_a $field] against [dict get $pin_b $field]"
        row $name $corner $field - [dict get $pin_a $field] [dict get $pin_b $field] differs -
      }
    }

    # only a larger load on the parent's driver costs the chip, so an output
    # or a lower input capacitance is reported and passes
    set input [expr {[dict get $pin_a direction] eq "input"}]
    set pin_group [group_of $name]
    if {$pin_group ne "" && [group_option $pin_group capacitance judged] eq "reported"} {
      set input 0
    }
    set a [dict get $pin_a capacitance]
    set b [dict get $pin_b capacitance]
    if {![string is double -strict $a] || ![string is double -strict $b]} {
      if {$input} {
        lappend capacitance_faults "input $name without a capacitance"
      }
      row $name $corner pin "capacitance fF" $a $b - $cap_tolerance "no value"
    } else {
      set note ""
      if {$input && $b - $a > $cap_tolerance} {
        lappend capacitance_faults "input $name capacitance [difference $a $b] fF"
        set note "over tolerance"
      } elseif {abs($b - $a) > $cap_tolerance} {
        dict incr counts capacitances
        set note [expr {$input ? "lower, passes" : "reported"}]
      }
      row $name $corner pin "capacitance fF" $a $b [difference $a $b] $cap_tolerance $note
    }

    set arcs_a [dict get $pin_a arcs]
    set arcs_b [dict get $pin_b arcs]
    foreach arc [lsort -unique [concat [dict keys $arcs_a] [dict keys $arcs_b]]] {
      if {![dict exists $arcs_b $arc]} {
        lappend structure_faults "arc $name $arc missing in $label_b"
        row $name $corner $arc - present missing - -
        continue
      }
      if {![dict exists $arcs_a $arc]} {
        lappend structure_faults "arc $name $arc extra in $label_b"
        row $name $corner $arc - missing present - -
        continue
      }
      dict incr counts arcs
      set clock [dict get $arcs_a $arc clock]
      if {![dict exists $periods $clock]} {
        lappend structure_faults "arc $name $arc on $clock, which has no period"
        row $name $corner $arc - - - - - "no period for $clock"
        continue
      }
      set period [dict get $periods $clock]
      if {$pin_group ne ""} {
        set period [group_option $pin_group period $period]
      }
      set tolerance [expr {$period * $tolerance_pct / 100.0}]
      set tables_a [dict get $arcs_a $arc tables]
      set tables_b [dict get $arcs_b $arc tables]
      foreach table [lsort -unique [concat [dict keys $tables_a] [dict keys $tables_b]]] {
        if {![dict exists $tables_a $table] || ![dict exists $tables_b $table]} {
          set side [expr {[dict exists $tables_a $table] ? "missing" : "extra"}]
          lappend structure_faults "arc $name $arc $table $side in $label_b"
          row $name $corner $arc $table [expr {$side eq "missing" ? "present" : "missing"}] \
            [expr {$side eq "missing" ? "missing" : "present"}] - -
          continue
        }
        dict incr counts tables
        lassign [dict get $tables_a $table] a outside_a
        lassign [dict get $tables_b $table] b outside_b
        set change [expr {$b - $a}]
        set notes {}
        if {abs($change) > $tolerance} {
          lappend notes "over tolerance"
        }
        if {[llength $outside_a] || [llength $outside_b]} {
          dict incr counts extrapolated
          foreach variable [lsort -unique [concat $outside_a $outside_b]] {
            dict incr outside_variables $variable
          }
        }
        if {$outside_a eq $outside_b && [llength $outside_a]} {
          lappend notes "extrapolated in [join $outside_a { and }]"
        } else {
          foreach outside [list $outside_a $outside_b] label $labels {
            if {[llength $outside]} {
              lappend notes "$label extrapolated in [join $outside { and }]"
            }
          }
        }
        row $name $corner $arc $table [format %.2f $a] [format %.2f $b] [difference $a $b] \
          [format %.1f $tolerance] [join $notes ", "]
        if {abs($change) > abs($worst_change) || $worst_place eq ""} {
          set worst_change $change
          set worst_place "$name $arc $table"
        }
      }
    }
  }

  # every port in a group of its own direction
  set members [dict create]
  set pins_either [dict merge $pins_b $pins_a]
  foreach name [lsort -dictionary [dict keys $pins_either]] {
    set group [group_of $name]
    if {$group eq ""} {
      lappend structure_faults "pin $name in no port group"
      continue
    }
    dict lappend members $group $name
    set direction [lindex [lsearch -inline -index 0 $groups $group] 1]
    set actual [dict get $pins_either $name direction]
    if {$actual ne $direction} {
      lappend structure_faults "pin $name is an $actual in the $direction group $group"
    }
  }

  # Group figures, judged only in the direction that costs the chip: a later
  # setup or hold at every corner, a later latest output at the slow corner
  # and an earlier earliest output at the fast corner.
  set figures_a [group_figures $view_a]
  set figures_b [group_figures $view_b]
  set judged 0
  foreach group $groups {
    set group_name [lindex $group 0]
    if {![dict exists $members $group_name]} {
      lappend group_faults "group $group_name matches no pin"
      lappend group_rows [list $group_name $corner "no pin" - - - - FAIL]
      continue
    }
    set keys [lsort -unique [concat [dict keys $figures_a] [dict keys $figures_b]]]
    set keys [lsearch -all -inline -index 0 -exact $keys $group_name]
    if {![llength $keys]} {
      lappend group_rows [list $group_name $corner "no setup, hold or output arcs" - - - - pass]
      continue
    }
    set ordered {}
    foreach kind {setup hold earliest latest} {
      foreach key $keys {
        if {[lindex $key 2] eq $kind} {
          lappend ordered $key
        }
      }
    }
    foreach key $ordered {
      lassign $key - clock kind
      set figure "$clock [dict get $figure_names $kind]"
      if {![dict exists $periods $clock]} {
        lappend group_faults "$group_name $figure, $clock has no period"
        lappend group_rows [list $group_name $corner $figure - - - - FAIL]
        continue
      }
      set period [group_option $group_name period [dict get $periods $clock]]
      set tolerance [expr {$period * $tolerance_pct / 100.0}]
      if {![dict exists $figures_a $key] || ![dict exists $figures_b $key]} {
        set side [expr {[dict exists $figures_a $key] ? "missing" : "extra"}]
        lappend group_faults "$group_name $figure $side in $label_b"
        lappend group_rows [list $group_name $corner $figure \
          [expr {$side eq "missing" ? [format %.2f [dict get $figures_a $key]] : "none"}] \
          [expr {$side eq "missing" ? "none" : [format %.2f [dict get $figures_b $key]]}] \
          - [format %.1f $tolerance] FAIL]
        continue
      }
      set a [dict get $figures_a $key]
      set b [dict get $figures_b $key]
      switch -- $kind {
        setup - hold {
          set cost [expr {$b - $a}]
        }
        latest {
          set cost [expr {$corner eq "slow" ? $b - $a : "-"}]
        }
        earliest {
          set cost [expr {$corner eq "fast" ? $a - $b : "-"}]
        }
      }
      if {$cost eq "-"} {
        set verdict information
        set limit -
      } else {
        incr judged
        set limit [format %.1f $tolerance]
        set verdict [expr {$cost > $tolerance ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
          lappend group_faults [format "%s %s %+.2f ps, tolerance %.1f ps" $group_name $figure [expr {$b - $a}] $tolerance]
        }
      }
      lappend group_rows [list $group_name $corner $figure [format %.2f $a] [format %.2f $b] \
        [difference $a $b] $limit $verdict]
    }
  }

  set faults [concat $group_faults $structure_faults $capacitance_faults]
  dict set fault_lists $corner $faults
  set summary [format "%d groups, %d figures judged, %d pins, %d arcs, %d tables read, largest per-pin difference %+.2f ps (%s)" \
    [llength $groups] $judged [dict get $counts pins] [dict get $counts arcs] [dict get $counts tables] \
    $worst_change $worst_place]
  if {[dict get $counts extrapolated]} {
    set variables [join [lmap {variable count} $outside_variables {format "%s %d" $variable $count}] ", "]
    append summary ", [dict get $counts extrapolated] tables extrapolated beyond their index ($variables)"
  }
  if {[dict get $counts capacitances]} {
    append summary ", [dict get $counts capacitances] capacitances lower or on outputs beyond $cap_tolerance fF, reported"
  }
  set limits "$tolerance_pct% of the clock period in the costly direction and $cap_tolerance fF more on an input"
  if {[llength $faults]} {
    set others [concat $structure_faults $capacitance_faults]
    set shown [concat $group_faults [lrange $others 0 5]]
    if {[llength $others] > 6} {
      lappend shown "and [expr {[llength $others] - 6}] more"
    }
    set verdict "FAIL views $corner: [join $shown {; }]; against $limits; $summary"
    incr failed_corners
  } else {
    set verdict "PASS views $corner: every group within $limits; $summary"
  }
  puts $verdict
  lappend verdicts $verdict
}

# group figures, every fault by corner, then the verdicts
set group_format "%-12s %-8s %-36s %10s %10s %10s %9s  %s"
puts $report ""
puts $report "Group figures"
puts $report ""
puts $report [format $group_format group corner figure $label_a $label_b difference tolerance verdict]
foreach group_row $group_rows {
  puts $report [format $group_format {*}$group_row]
}
dict for {corner faults} $fault_lists {
  puts $report ""
  puts $report "faults at $corner: [llength $faults]"
  foreach fault $faults {
    puts $report "  $fault"
  }
}
puts $report ""
foreach verdict $verdicts {
  puts $report $verdict
}
close $report

if {$failed_corners} {
  puts "views comparison: $failed_corners of [llength $corners] corners failed, table in $report_file"
  exit 1
}
puts "views comparison: all corners passed, table in $report_file"
