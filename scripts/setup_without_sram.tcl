# Worst setup slack over the paths that touch no SRAM arc, read from the
# endpoint table of a sign-off timing run. The SRAM view is typical only, so
# this figure is the one that no estimate touches.
#
# usage: tclsh scripts/setup_without_sram.tcl TABLE [TABLE ...]

set macro_pattern {*u_sram.u_macro/*}
set status 0

foreach table $argv {
  set file [open $table]
  set worst_clean {}
  set worst_clean_line {}
  set worst_hidden {}
  set worst_any {}
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      puts "FAIL $table: unreadable line: $line"
      set status 1
      continue
    }
    incr rows
    lassign $fields - - - - slack endpoint startpoint
    if {$worst_any eq {} || $slack < $worst_any} {
      set worst_any $slack
    }

    # paths ending at an SRAM pin are dropped; a path that starts at one
    # only hides the endpoint's other paths, which are no worse than it
    if {[string match $macro_pattern $endpoint]} {
      continue
    }
    if {[string match $macro_pattern $startpoint]} {
      if {$worst_hidden eq {} || $slack < $worst_hidden} {
        set worst_hidden $slack
      }
      continue
    }
    if {$worst_clean eq {} || $slack < $worst_clean} {
      set worst_clean $slack
      set worst_clean_line "$startpoint -> $endpoint"
    }
  }
  close $file

  if {$rows == 0 || $worst_clean eq {}} {
    puts "FAIL $table: no setup endpoint read"
    set status 1
    continue
  }

  # The figure is exact only when no endpoint whose listed path starts at an
  # SRAM could hide a worse path from elsewhere.
  if {$worst_hidden ne {} && $worst_hidden < $worst_clean} {
    puts [format "FAIL %s: an endpoint launched by an SRAM at %.1f ps may hide a path below %.1f ps" \
      $table [expr {$worst_hidden * 1000}] [expr {$worst_clean * 1000}]]
    set status 1
    continue
  }
  puts [format "%s: worst setup %.1f ps, without SRAM arcs %.1f ps (%s)" \
    $table [expr {$worst_any * 1000}] [expr {$worst_clean * 1000}] $worst_clean_line]
}

exit $status
