lassign $argv source_folder bad_folder raise
if {$raise eq ""} {
  set raise 50.0
}
file mkdir $bad_folder
foreach corner {typical fast} {
  file copy -force [file join $source_folder uoq_$corner.lib] $bad_folder
}

set input [open [file join $source_folder uoq_slow.lib]]
set lines [split [read $input] \n]
close $input

# both setup constraint tables of alloc_stall raised, by 50 ps unless given, and the whole
# pin redirect_thread removed
set output {}
set pin ""
set depth 0
set setup 0
set raising 0
set raised 0
set removed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set depth 0
  }
  if {$pin eq "redirect_thread"} {
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 0} {
      set pin ""
      set removed 1
    }
    continue
  }
  if {$pin eq "alloc_stall"} {
    if {[regexp {^\s*timing\(\)} $line]} {
      set setup 0
    } elseif {[regexp {^\s*timing_type\s*:\s*setup_rising\s*;} $line]} {
      set setup 1
    } elseif {$setup && [regexp {^\s*(rise|fall)_constraint\(} $line]} {
      set raising 1
    } elseif {$raising && [regexp {^(\s*values\()?\s*"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $raise}]}] ,]
      set line "$head\"$numbers\"$tail"
      if {[string match "*;*" $tail]} {
        set raising 0
        incr raised
      }
    }
  }
  lappend output $line
}
if {$raised != 2 || !$removed} {
  puts "$raised setup constraint tables of alloc_stall raised, not 2, or no pin redirect_thread in $source_folder/uoq_slow.lib"
  exit 1
}

set channel [open [file join $bad_folder uoq_slow.lib] w]
puts -nonewline $channel [join $output \n]
close $channel
