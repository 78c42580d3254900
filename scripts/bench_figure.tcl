if {[llength $argv] != 4} {
  puts "FAIL bench figure: usage bench_figure.tcl LOG STATUS NAME MINIMUM"
  exit 1
}
lassign $argv log status name minimum

if {[catch {open $log} stream]} {
  puts "FAIL bench figure $name: cannot read $log"
  exit 1
}
set values {}
set passed 0
set failed 0
while {[gets $stream line] >= 0} {
  if {[regexp "^FIGURE $name (\\S+)\$" $line -> value]} {
    lappend values $value
  } elseif {$line eq "BENCH PASS"} {
    incr passed
  } elseif {[string first "BENCH FAIL" $line] >= 0} {
    incr failed
  }
}
close $stream

# the run must end in a pass and print the figure once, as a number
if {$status != 0 || $failed > 0 || $passed != 1} {
  puts "FAIL bench figure $name: the run ended with status $status, $passed passes and $failed failures, see $log"
  exit 1
}
if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
  puts "FAIL bench figure $name: [llength $values] readable figures in $log"
  exit 1
}
set value [lindex $values 0]
if {$value < $minimum} {
  puts "FAIL bench figure $name: $value, below $minimum"
  exit 1
}
puts "PASS bench figure $name: $value, at least $minimum"
