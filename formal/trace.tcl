# Turns a counterexample of the solver into a stimulus for replay_tb.sv and a
# table of the decode groups that it applies.
# usage: tclsh trace.tcl MAP CEX NARROW STIMULUS TABLE
lassign $argv map_file cex_file narrow stimulus_file table_file

set reset_cycles 4
set scalars {core_rst_n dec_thread alloc_stall redirect_valid redirect_thread scan_en}

# input index to port bit
set stream [open $map_file]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "input"} {
    lassign $line - index bit name
    # the two-copy miter names its inputs in_PORT
    regsub {^in_} $name {} name
    set port($index) [list $name $bit]
  }
}
close $stream

# values by frame, unset bits stay 0
set frames 0
set stream [open $cex_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^pi0*([0-9]+)@([0-9]+)=([01])$} $line -> index frame level]} {
    # inputs past the map give start values of registers without one
    if {![info exists port($index)]} {
      continue
    }
    lassign $port($index) name bit
    set value($frame,$name,$bit) $level
    set frames [expr {max($frames, $frame + 1)}]
  }
}
close $stream
if {$frames == 0} {
  puts "FAIL trace: no input values in $cex_file"
  exit 1
}

proc bit {frame name index} {
  global value
  if {[info exists value($frame,$name,$index)]} {
    return $value($frame,$name,$index)
  }
  return 0
}

# the narrow search sees the valid and flag bits and three target bits
proc kept {index} {
  set position [expr {$index % 140}]
  return [expr {$position < 3 || $position >= 135}]
}

set stimulus [open $stimulus_file w]
set table [open $table_file w]
puts $table [format "%-6s %-5s %-6s %-5s %-8s %-14s %s" cycle reset thread stall redirect register "slots (target, flags f l b n)"]
for {set frame 0} {$frame < $frames} {incr frame} {
  set controls ""
  foreach name $scalars {
    set level [bit $frame $name 0]
    if {($name eq "core_rst_n" && $frame < $reset_cycles) || $name eq "scan_en"} {
      set level 0
    }
    append controls $level
  }

  # valid slots made contiguous from slot 0, as in the formal model
  set previous 1
  for {set slot 0} {$slot < 8} {incr slot} {
    set index [expr {140 * $slot + 135}]
    set value($frame,dec_slot,$index) [expr {[bit $frame dec_slot $index] & $previous}]
    set previous $value($frame,dec_slot,$index)
  }

  set bits ""
  for {set index 1119} {$index >= 0} {incr index -1} {
    set level [bit $frame dec_slot $index]
    if {$narrow && ![kept $index]} {
      set level 0
    }
    append bits $level
  }
  set hex ""
  for {set start 0} {$start < 1120} {incr start 4} {
    append hex [format %x [expr 0b[string range $bits $start [expr {$start + 3}]]]]
  }
  puts $stimulus "$controls $hex"

  set slots {}
  for {set slot 0} {$slot < 8} {incr slot} {
    set base [expr {140 * $slot}]
    if {[bit $frame dec_slot [expr {$base + 135}]]} {
      set target 0
      for {set index 47} {$index >= 0} {incr index -1} {
        if {!$narrow || $index < 3} {
          set target [expr {2 * $target + [bit $frame dec_slot [expr {$base + $index}]]}]
        } else {
          set target [expr {2 * $target}]
        }
      }
      set flags ""
      foreach offset {136 137 138 139} {
        append flags [bit $frame dec_slot [expr {$base + $offset}]]
      }
      lappend slots "$slot:[format %x $target]/$flags"
    }
  }
  set redirect "-"
  if {[bit $frame redirect_valid 0]} {
    set redirect "t[bit $frame redirect_thread 0]"
  }
  # register accesses that the full model takes from its free inputs
  set access "-"
  if {[bit $frame u_uoq.access_valid 0]} {
    set address 0
    for {set index 3} {$index >= 0} {incr index -1} {
      set address [expr {2 * $address + [bit $frame u_uoq.access_address $index]}]
    }
    set data 0
    for {set index 31} {$index >= 0} {incr index -1} {
      set data [expr {2 * $data + [bit $frame u_uoq.access_write_data $index]}]
    }
    if {[bit $frame u_uoq.access_write 0]} {
      set access [format "w%x=%x" $address $data]
    } else {
      set access [format "r%x" $address]
    }
  }
  puts $table [format "%-6d %-5s %-6s %-5s %-8s %-14s %s" $frame [expr {![string index $controls 0]}] \
      [string index $controls 1] [string index $controls 2] $redirect $access [join $slots " "]]
}
close $stimulus
close $table
puts "trace: $frames cycles"
