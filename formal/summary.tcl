# One line for each solver run of each mutant, read from its log. A mutant
# without a log, a log that no pattern below reads, and a mutant that no run
# decides are failures.
# usage: tclsh summary.tcl BUILD_DIR MUTANT...
set mutants [lassign $argv build]

proc read_log {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# bounded search: depth of a trace, or the frames searched without one
proc bmc {text} {
  if {[regexp {Output (\d+) of miter "[^"]*" was asserted in frame (\d+)\.\s+Time =\s+([0-9.]+)} $text -> output frame time]} {
    return [list trace "trace found at depth $frame, output $output ([format %.0f $time] s)"]
  }
  if {[regexp {No output asserted in (\d+) frames\.[^\n]*Time =\s+([0-9.]+)} $text -> frames time]} {
    return [list open "no difference to depth [expr {$frames - 1}] ([format %.0f $time] s)"]
  }
  return {}
}

# unbounded runs: proof, trace or the frame reached
proc unbounded {text method} {
  if {[regexp {Property proved\.\s+Time =\s+([0-9.]+)} $text -> time]} {
    return [list proved "proved equal by $method ([format %.0f $time] s)"]
  }
  if {[regexp "Output (\\d+) of miter \"\[^\"\]*\" was asserted in frame (\\d+)" $text -> output frame]} {
    return [list trace "$method trace at depth $frame, output $output"]
  }
  if {[regexp {Property UNDECIDED\.\s+Time =\s+([0-9.]+)} $text -> time]} {
    # the frame of property-directed reachability, or the bound of interpolation
    set frame "?"
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\d+) : } $line -> number] || [regexp {Bmc =\s*(\d+)\.} $line -> number]} {
        set frame $number
      }
    }
    return [list open "undecided at frame $frame ($method, [format %.0f $time] s)"]
  }
  return {}
}

set failed 0
foreach mutant $mutants {
  set decided 0
  set found 0
  set logs 0
  foreach {name kind} {step.log step bmc.log bmc step_int.log int} {
    set file $build/m$mutant/$name
    if {![file exists $file]} {
      continue
    }
    incr logs
    set text [read_log $file]
    set results {}
    switch $kind {
      step {
        set split [string first "VarMax = " $text]
        if {$split < 0} {
          set split [string length $text]
        }
        # a trace of the step model is a first difference of state, not yet at the ports
        set result [bmc [string range $text 0 $split]]
        if {$result ne {}} {
          set result [list [lindex $result 0] [regsub {^trace found} [lindex $result 1] {state differs}]]
        }
        lappend results $result
        if {[string first "miters is already solved" $text] < 0} {
          lappend results [unbounded [string range $text $split end] "property-directed reachability"]
        }
      }
      bmc {
        lappend results [bmc $text]
      }
      int {
        lappend results [unbounded $text interpolation]
      }
    }
    foreach result $results {
      if {$result eq {}} {
        puts "FAIL m$mutant $kind: no result read from $file"
        incr failed
        continue
      }
      lassign $result verdict detail
      puts "m$mutant $kind $detail"
      if {$verdict eq "proved"} {
        set decided 1
      }
      if {$verdict eq "trace" && $kind eq "bmc"} {
        set found 1
      }
    }
  }
  if {$logs == 0} {
    puts "FAIL m$mutant: no solver log in $build/m$mutant"
    incr failed
  }

  # a port sequence replayed on the RTL decides as a trace
  set verdict_file $build/m$mutant/sequence/verdict.txt
  if {[file exists $verdict_file]} {
    set text [string trim [read_log $verdict_file]]
    puts "m$mutant replay [string range $text 5 end]"
    if {[string match "PASS *" $text]} {
      set found 1
    }
  }
  if {!$decided && !$found} {
    puts "FAIL m$mutant: undecided"
    incr failed
  }
}
exit [expr {$failed > 0}]
