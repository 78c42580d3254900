if {[llength $argv] < 4} {
  puts "FAIL simulation verdict: usage sim_verdict.tcl LOG STATUS END_NAME CHECK..."
  exit 1
}
set checks [lassign $argv log status end_name]

if {[catch {open $log} stream]} {
  puts "FAIL $end_name: cannot read $log"
  exit 1
}
set results [dict create]
set ends 0
set strays {}
while {[gets $stream line] >= 0} {
  if {[regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> verdict name detail]} {
    if {$name in $checks} {
      dict lappend results $name [list $verdict $detail]
    } else {
      lappend strays $line
    }
  } elseif {[string first "END $end_name: " $line] == 0} {
    incr ends
  }
}
close $stream

# each check exactly once
set passed 0
set failed 0
foreach name $checks {
  if {![dict exists $results $name]} {
    puts "FAIL $name: no result in $log"
    incr failed
    continue
  }
  set found [dict get $results $name]
  if {[llength $found] > 1} {
    puts "FAIL $name: [llength $found] results in $log"
    incr failed
    continue
  }
  lassign [lindex $found 0] verdict detail
  puts "$verdict $name: $detail"
  if {$verdict eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
}
foreach line $strays {
  puts "FAIL unexpected result: $line"
  incr failed
}

# The run must reach the end of the bench, and the simulator must exit with
# 0, which it does not after an error or a failed assertion.
if {$ends != 1} {
  puts "FAIL $end_name: the bench did not reach its end (status $status), see $log"
  incr failed
} elseif {$status != 0} {
  puts "FAIL $end_name: the simulator exited with $status, after an error or a failed assertion, see $log"
  incr failed
}
puts "$end_name: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
