# usage: tclsh scripts/sram_activity.tcl ACTIVITY
#
# Each line of the file sets ::so::activity(PIN) to its transitions per
# second and its high share. The lines that apply them to the timer follow.

set status 0
proc fail {message} {
  puts "FAIL sram activity: $message"
  set ::status 1
}

namespace eval ::so {}
set file [open [lindex $argv 0]]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate high]} {
    set ::so::activity([subst -nocommands -novariables $name]) [list $rate $high]
  } elseif {[string match "foreach *" $line]} {
    break
  } else {
    fail "unparsed line: $line"
  }
}
close $file

proc activity {pin} {
  if {![info exists ::so::activity($pin)]} {
    fail "no activity for $pin"
    return {0 0}
  }
  set value $::so::activity($pin)
  if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]]
      || ![string is double -strict [lindex $value 1]]} {
    fail "unreadable activity for $pin: $value"
    return {0 0}
  }
  return $value
}

# A macro clock edge in a cycle is one rising transition, so its share of
# cycles is its transition rate over that of core_clk. The enables come from
# flops alone and settle right after each edge, so their high share is their
# share of cycles. ren_in is high when stage X takes the bank's words, which
# during a stall are the held words of the last read.
set clock_rate [lindex [activity core_clk] 0]
if {$clock_rate <= 0} {
  fail "core_clk does not toggle"
  exit 1
}

# write and read clock edges, each against what they serve, in percent of
# cycles, with a tenth of a percent for the ends of the window
set tolerance 0.1
set macros [lsort -dictionary [lmap pin [array names ::so::activity *.u_macro.wclk] {string range $pin 0 end-5}]]
if {[llength $macros] != 24} {
  fail "[llength $macros] macros in the activity, 24 expected"
}
set totals {0 0 0 0}
puts [format "%-40s %8s %8s %8s %8s" macro wclk wen_in rclk used]
foreach macro $macros {
  set write_edges [expr {100.0 * [lindex [activity $macro.wclk] 0] / $clock_rate}]
  set writes [expr {100.0 * [lindex [activity $macro.wen_in] 1]}]
  set read_edges [expr {100.0 * [lindex [activity $macro.rclk] 0] / $clock_rate}]
  set used [expr {100.0 * [lindex [activity $macro.ren_in] 1]}]
  puts [format "%-40s %7.2f%% %7.2f%% %7.2f%% %7.2f%%" $macro $write_edges $writes $read_edges $used]
  set totals [lmap total $totals value [list $write_edges $writes $read_edges $used] {expr {$total + $value}}]
  if {$write_edges > $writes + $tolerance} {
    fail [format "%s: write clock edges in %.2f%% of cycles, writes in %.2f%%" $macro $write_edges $writes]
  }
  if {$read_edges > $used + $tolerance} {
    fail [format "%s: read clock edges in %.2f%% of cycles, used reads in %.2f%%" $macro $read_edges $used]
  }
}
if {[llength $macros] > 0} {
  set count [llength $macros]
  puts [format "%-40s %7.2f%% %7.2f%% %7.2f%% %7.2f%%" mean {*}[lmap total $totals {expr {$total / $count}}]]
}
if {$status == 0} {
  puts "PASS sram activity: no macro clock edge without a write or a used read in [llength $macros] macros"
}
exit $status
