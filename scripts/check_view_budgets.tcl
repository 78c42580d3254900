set usage "usage: tclsh check_view_budgets.tcl -transition PS -load FF -period PS -setup_uncertainty PS\
  -hold_uncertainty PS -budgets GROUP=PS,... -report FILE DIR"
set transition ""
set load ""
set period ""
set setup_uncertainty ""
set hold_uncertainty ""
set budget_text ""
set report_file ""
set folders {}

# functional port groups of core_clk, each closed by the parent against its
# worst figure
set groups {
  {dec_in input {dec_slot dec_thread}}
  {dec_out output {dec_ready dec_power_down}}
  {redirect input {redirect_valid redirect_thread}}
  {alloc_stall input {alloc_stall}}
  {alloc_slot output {alloc_slot}}
}
set clock core_clk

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
    -period {
      set argv [lassign $argv period]
    }
    -setup_uncertainty {
      set argv [lassign $argv setup_uncertainty]
    }
    -hold_uncertainty {
      set argv [lassign $argv hold_uncertainty]
    }
    -budgets {
      set argv [lassign $argv budget_text]
    }
    -report {
      set argv [lassign $argv report_file]
    }
    -* {
      set arguments_bad 1
    }
    default {
      lappend folders $word
    }
  }
}
foreach value [list $transition $load $period $setup_uncertainty $hold_uncertainty] {
  if {![string is double -strict $value] || $value < 0} {
    set arguments_bad 1
  }
}
set budgets [dict create]
foreach item [split $budget_text ,] {
  if {[llength [split $item =]] != 2} {
    set arguments_bad 1
    continue
  }
  dict set budgets {*}[split $item =]
}
if {!$arguments_bad} {
  foreach group $groups {
    set name [lindex $group 0]
    if {![dict exists $budgets $name] || ![string is double -strict [dict get $budgets $name]]} {
      set arguments_bad 1
    }
  }
  if {[dict size $budgets] != [llength $groups]} {
    set arguments_bad 1
  }
}
if {$arguments_bad || [llength $folders] != 1 || $report_file eq ""} {
  puts "FAIL view budgets: $usage"
  exit 1
}
set folder [lindex $folders 0]

# the point at which every table is read, by template variable
set point [dict create \
  input_net_transition $transition \
  related_pin_transition $transition \
  constrained_pin_transition $transition \
  total_output_net_capacitance $load]

source [file join [file dirname [info script]] liberty_view.tcl]

# early and late clock arrival of the reference register, and the smallest
# and largest delay of the limits' driver by input, written beside each
# corner's model
proc read_reference {path} {
  global clock
  if {[catch {open $path} channel]} {
    error "cannot read $path"
  }
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set found [dict create]
  foreach line $lines {
    lassign $line line_clock key value port
    if {$key in {mean_arrival reference_early reference_late} && [llength $line] == 3 ||
        $key in {driver_min driver_max driver_slew_min driver_slew_max} && [llength $line] == 4} {
      if {![string is double -strict $value]} {
        error "$path: line not understood: $line"
      }
    } else {
      error "$path: line not understood: $line"
    }
    if {$line_clock eq $clock} {
      dict set found [concat $key $port] $value
    }
  }
  foreach key {reference_early reference_late} {
    if {![dict exists $found $key]} {
      error "$path: no $key of $clock"
    }
  }
  return $found
}

# the driver's delay or slew over a group's inputs
proc driver_delay {reference kind ports} {
  set values {}
  foreach port $ports {
    if {![dict exists $reference [list $kind $port]]} {
      error "no $kind of input $port"
    }
    lappend values [dict get $reference [list $kind $port]]
  }
  if {$kind in {driver_min driver_slew_min}} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}

# Each budget counts from the reference register's clock, late against a
# setup and early against a hold, with the input driver's delay on top, and
# each arc from the clock pin. Setup and
# the latest output are judged at SS, hold and the earliest output at FF,
# where an input's external delay and an output's required hold are 0.
set report [open $report_file w]
puts $report "timing models in $folder against the port budgets, tables read at $transition ps and $load fF,"
puts $report "an input's constraints at its driver's slew"
puts $report "period $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold, clock $clock"
puts $report ""
set row_format "%-12s %-7s %-9s %-26s %9s %9s %9s %9s  %s"
puts $report [format $row_format group corner arrival figure model budget limit margin verdict]

set faults {}
foreach {corner kinds} {slow {setup latest} fast {hold earliest}} {
  set library [file join $folder uoq_$corner.lib]
  if {[catch {read_view $library} view]} {
    lappend faults "$corner: cannot read $library: $view"
    continue
  }
  if {[catch {read_reference [file join $folder uoq_${corner}_reference.txt]} reference]} {
    lappend faults "$corner: $reference"
    continue
  }
  set early [dict get $reference reference_early]
  set late [dict get $reference reference_late]
  set figures [group_figures $view]

  # An input's constraints are read again at the slew of its driver, the
  # largest against a setup and the smallest against a hold.
  set input_figures [dict create]
  foreach group $groups {
    lassign $group name direction ports
    if {$direction ne "input"} continue
    set kind [expr {$corner eq "slow" ? "driver_slew_max" : "driver_slew_min"}]
    if {[catch {driver_delay $reference $kind $ports} slew]} {
      lappend faults "$corner: group $name: $slew"
      continue
    }
    dict set point constrained_pin_transition $slew
    if {[catch {group_figures [read_view $library]} slewed]} {
      lappend faults "$corner: cannot read $library at $slew ps: $slewed"
      continue
    }
    foreach key [dict keys $slewed [list $name *]] {
      dict set input_figures $key [dict get $slewed $key]
    }
    dict set input_figures [list $name slew] $slew
  }
  dict set point constrained_pin_transition $transition

  # every pin of a group must be in the model
  set present {}
  foreach pin [concat [dict keys [dict get $view pins]] [dict keys [dict get $view buses]]] {
    lappend present [regsub {\[[0-9]+\]$} $pin {}]
  }
  foreach group $groups {
    foreach port [lindex $group 2] {
      if {$port ni $present} {
        lappend faults "$corner: pin $port of group [lindex $group 0] missing"
      }
    }
  }

  foreach group $groups {
    lassign $group name direction ports
    set budget [dict get $budgets $name]
    foreach kind $kinds {
      if {$direction eq "input" && $kind ni {setup hold}} continue
      if {$direction eq "output" && $kind ni {latest earliest}} continue
      set key [list $name $clock $kind]
      set source [expr {$direction eq "input" ? $input_figures : $figures}]
      if {![dict exists $source $key]} {
        lappend faults "$corner: group $name has no $kind arc to $clock"
        continue
      }
      set model [dict get $source $key]
      switch $kind {
        setup {
          set figure [format "worst setup at %.1f ps" [dict get $input_figures [list $name slew]]]
          set arrival $late
          if {[catch {driver_delay $reference driver_max $ports} driver_max]} {
            lappend faults "$corner: group $name: $driver_max"
            continue
          }
          set limit [expr {$period - $late - $budget - $driver_max - $setup_uncertainty}]
          set margin [expr {$limit - $model}]
        }
        hold {
          set figure [format "worst hold at %.1f ps" [dict get $input_figures [list $name slew]]]
          set budget 0
          set arrival $early
          if {[catch {driver_delay $reference driver_min $ports} driver_min]} {
            lappend faults "$corner: group $name: $driver_min"
            continue
          }
          set limit [expr {$early + $driver_min - $hold_uncertainty}]
          set margin [expr {$limit - $model}]
        }
        latest {
          set figure "latest clock to output"
          set arrival $early
          set limit [expr {$period + $early - $budget - $setup_uncertainty}]
          set margin [expr {$limit - $model}]
        }
        earliest {
          set figure "earliest clock to output"
          set budget 0
          set arrival $late
          set limit [expr {$late + $hold_uncertainty}]
          set margin [expr {$model - $limit}]
        }
      }
      set verdict [expr {$margin >= 0 ? "pass" : "FAIL"}]
      puts $report [format $row_format $name $corner [format %.1f $arrival] $figure [format %.2f $model] \
        $budget [format %.2f $limit] [format %+.2f $margin] $verdict]
      if {$margin < 0} {
        lappend faults [format "%s: %s %s %.2f ps against %.2f ps, %+.2f ps" $corner $name $figure $model $limit $margin]
      }
    }
  }
}

puts $report ""
puts $report "faults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL view budgets: $fault"
  }
  exit 1
}
puts "PASS view budgets: every functional port group of $folder within its budget at SS and FF"
