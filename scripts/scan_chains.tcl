set netlist $::env(CHECK_NETLIST)
set record $::env(CHECK_SCAN)
set table $::env(CHECK_TABLE)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL scan trace: $message"
  exit 1
}

foreach file [list $netlist $record] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# netlist
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $::env(DESIGN_NAME)} message]} {
  give_up "cannot link $netlist: $message"
}
set block [ord::get_db_block]

# stitch record: chain, position, clock, flop
set chains [dict create]
set clocks [dict create]
set stream [open $record]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name]} {
    give_up "line $line_number of $record cannot be read: $line"
  }
  if {$position != ([dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0)} {
    give_up "line $line_number of $record is out of order"
  }
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $stream
set chain_count [dict size $chains]
if {$chain_count == 0} {
  give_up "$record lists no chain"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk from a net back to its source through buffers and inverters. The
# result is the kind of source, the driving iterm or port name, and the
# inverters passed.
proc source_of {net} {
  set inverters 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list none "no net" $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none "net [$net getName] has no driver" $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $driver $inverters]
    }
  }
  return [list none "more than 64 buffers in a row" $inverters]
}

proc describe {source} {
  lassign $source kind what
  switch $kind {
    port {
      return "port $what"
    }
    cell {
      return "[[$what getInst] getName]/[[$what getMTerm] getName] ([[[$what getInst] getMaster] getName])"
    }
    default {
      return $what
    }
  }
}

# each link of each chain, as the record orders it
set output [open $table w]
set chained 0
dict for {chain flops} $chains {
  set problems {}
  set inversions 0
  set expected "port scan_in\[$chain\]"
  set index 0
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "flop $index ($name) is not in the netlist"
      break
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "flop $index ($name) is a [[$inst getMaster] getName]"
      break
    }
    set source [source_of [[$inst findITerm SI] getNet]]
    set inversions [expr {$inversions + [lindex $source 2]}]
    if {[describe $source] ne $expected} {
      lappend problems "SI of flop $index comes from [describe $source], not $expected"
    }
    incr inversions
    set expected "[$inst getName]/QN ([[$inst getMaster] getName])"
    incr index
    incr chained
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} {
    lappend problems "no port scan_out\[$chain\]"
  } elseif {[llength $problems] == 0} {
    set source [source_of [$out getNet]]
    set inversions [expr {$inversions + [lindex $source 2]}]
    if {[describe $source] ne $expected} {
      lappend problems "scan_out\[$chain\] comes from [describe $source], not $expected"
    }
  }

  # Every SDFH inverts, so a chain that holds only flops, buffers and pairs
  # of inverters inverts exactly when its length is odd.
  set length [llength $flops]
  set inverted [expr {$inversions % 2}]
  if {[llength $problems] == 0 && $inverted != $length % 2} {
    lappend problems "[expr {$inversions - $length}] inverters outside the flops turn the polarity"
  }
  puts $output "$chain $length $inversions"
  set polarity [expr {$inverted ? "inverted" : "true"}]
  result "scan trace chain $chain" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first: [lindex $problems 0]" : \
      "$length flops on [dict get $clocks $chain], $inversions inversions, scan_out $polarity"}]
}
close $output

# every scan flop on a chain, one chain for each scan output
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_outputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
result "scan trace flops" [expr {$scan_flops == $chained && $chain_count == $scan_outputs}] \
  "$chained of $scan_flops scan flops in $chain_count chains of the record, for $scan_outputs scan outputs"

if {$failures > 0} {
  exit 1
}
