# Expands a port-level sequence into a stimulus for replay_tb.sv. Lines:
#   reset N          core reset low for N cycles
#   idle N           N cycles with nothing offered
#   write A D        register write through the port (hex)
#   group N [branch S...] [target T]   one group of N valid slots of thread
#                    0, the listed slots backward-taken branches to T (hex)
# usage: tclsh stimulus.tcl SEQUENCE STIMULUS
lassign $argv sequence_file stimulus_file

set zero [string repeat 0 280]
set input [open $sequence_file]
set output [open $stimulus_file w]
set number 0
while {[gets $input line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [split [regsub -all {\s+} $line " "] " "]
  switch -- [lindex $words 0] {
    reset {
      puts -nonewline $output [string repeat "000000 $zero\n" [lindex $words 1]]
    }
    idle {
      puts -nonewline $output [string repeat "100000 $zero\n" [lindex $words 1]]
    }
    write {
      puts $output "w [lindex $words 1] [lindex $words 2]"
    }
    group {
      set count [lindex $words 1]
      set branches {}
      set target 0
      set field ""
      foreach word [lrange $words 2 end] {
        if {$word in {branch target}} {
          set field $word
        } elseif {$field eq "branch"} {
          lappend branches $word
        } elseif {$field eq "target"} {
          set target [expr {"0x$word"}]
        }
      }
      set bits 0
      for {set slot 0} {$slot < $count} {incr slot} {
        set bits [expr {$bits | (1 << (140 * $slot + 135))}]
        if {$slot in $branches} {
          set bits [expr {$bits | (1 << (140 * $slot + 138)) | ($target << (140 * $slot))}]
        }
      }
      puts $output [format "100000 %0280llx" $bits]
    }
    default {
      puts "FAIL stimulus: line $number of $sequence_file is not understood: $line"
      exit 1
    }
  }
}
close $input
close $output
