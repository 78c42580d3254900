foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

set flops [dict create]
set stream [open $::env(CHECK_SCAN)]
while {[gets $stream line] >= 0} {
  if {[regexp {^([0-9]+) ([0-9]+) \S+ (\S+)$} $line -> chain position name]} {
    dict set flops $chain $position [$block findInst $name]
  }
}
close $stream

proc flop {chain position} {
  set inst [dict get $::flops $chain $position]
  if {$inst eq "NULL"} {
    error "scan break: flop $position of chain $chain is not in the netlist"
  }
  return $inst
}

# chain 2: two flops trade their scan inputs
set first [[flop 2 100] findITerm SI]
set second [[flop 2 300] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# chain 5: one flop takes its functional input as scan input, as before stitching
set cut [flop 5 200]
set si [$cut findITerm SI]
$si disconnect
$si connect [[$cut findITerm D] getNet]

# chain 8: the output buffer becomes an inverter, so the chain keeps its
# length and turns its polarity
set driver NULL
foreach iterm [[[$block findBTerm "scan_out\[8\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "scan break: scan_out\[8\] has no buffer to turn"
}
regsub {^BUFx[0-9a-z]+} [[$driver getMaster] getName] INVx2 inverter
$driver swapMaster [[ord::get_db] findMaster $inverter]

write_verilog $::env(BAD_NETLIST)
puts "scan break: chain 2 flops 100 and 300 swapped, chain 5 cut at flop 200, chain 8 inverted at its output"
