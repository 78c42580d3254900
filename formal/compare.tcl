# Compares the port responses of the original and the mutant, bit by bit.
# A bit counts only where both are 0 or 1.
# usage: tclsh compare.tcl ORIGINAL MUTANT
lassign $argv original_file mutant_file

proc lines {file} {
  set stream [open $file]
  set result [split [string trim [read $stream]] "\n"]
  close $stream
  return $result
}

set original [lines $original_file]
set mutant [lines $mutant_file]
if {[llength $original] == 0 || [llength $original] != [llength $mutant]} {
  puts "FAIL replay: [llength $original] and [llength $mutant] cycles of response"
  exit 1
}

set ports {dec_ready dec_power_down alloc_slot}
set unknown 0
foreach gold_line $original gate_line $mutant {
  set cycle [lindex $gold_line 0]
  foreach name $ports gold [lrange $gold_line 1 end] gate [lrange $gate_line 1 end] {
    set width [string length $gold]
    for {set position 0} {$position < $width} {incr position} {
      set a [string index $gold $position]
      set b [string index $gate $position]
      if {$a ni {0 1} || $b ni {0 1}} {
        if {$a ne $b} {
          incr unknown
        }
        continue
      }
      if {$a ne $b} {
        puts "PASS replay: $name\[[expr {$width - 1 - $position}]\] differs in cycle $cycle (original $a, mutant $b)"
        exit 0
      }
    }
  }
}
puts "FAIL replay: no port bit differs in [llength $original] cycles ($unknown bits unknown in one of the two)"
exit 1
