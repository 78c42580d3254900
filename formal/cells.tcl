# Cell counts of the logic behind each survivor, from a generic synthesis
# of its unit (without ABC, whose mapping of the loop detector ran past 20
# minutes). A cone stops at flop outputs and at the unit's inputs.
# usage: yosys -c formal/cells.tcl (writes build/formal/cells.txt)
set here [file dirname [file normalize [info script]]]
set root [file dirname $here]
set report [open $root/build/formal/cells.txt w]

set flops {$_SDFFE_PP0P_ $_SDFFE_PN0P_ $_DFFE_PP_ $_DFFE_PN_ $_DFF_P_ $_SDFF_PP0_ $_SDFF_PN0_ $_SDFFCE_PP0P_ $_SDFFE_PP1P_ $_SDFF_PP1_}
set stop ""
foreach flop $flops {
  append stop ":-${flop}\[Q\]"
}

proc count {selection} {
  yosys tee -q -o /tmp/formal_count.txt select -count {*}$selection
  set stream [open /tmp/formal_count.txt]
  set text [read $stream]
  close $stream
  regexp {([0-9]+) objects} $text -> number
  return $number
}

proc unit {top parameters kept} {
  global root
  yosys design -reset
  yosys read_slang --ignore-assertions --top $top {*}$parameters $root/rtl/$top.sv
  yosys hierarchy -top $top
  foreach name $kept {
    yosys setattr -set keep 1 w:$name
  }
  yosys synth -top $top -flatten -noabc
  yosys opt_clean
}

proc line {label value} {
  global report
  puts $report [format "%-58s %6d" $label $value]
}

# entry state: lock bits, body range and the windows' read of the lock bits
unit uoq_entry_state {} {lock window_lock in_body}
line "uoq_entry_state, all cells" [count {t:*}]
line "lock bits (flops)" [count {w:lock %ci1 t:*DFF* %i}]
line "lock bits with their next-state logic" [count [list w:lock %ci1 t:*DFF* %i %ci*$stop t:* %i]]
line "body range of a lock (in_body)" [count [list w:in_body %ci*$stop t:* %i]]
line "window read of the lock bits (both threads)" [count [list w:window_lock %ci*$stop t:* %i]]

# loop detector with the block's four candidates; the cones below leave out
# the target compares and the candidate fields that feed them
unit uoq_lsd {-G LOOP_CANDIDATES=4} {carried_count count_plus step_if_captured hit first_pass since_is no_replay needed cand_count}
set feeds [list w:hit %ci*$stop w:first_pass %ci*$stop %u w:since_is %ci*$stop %u w:no_replay %ci*$stop %u]
line "uoq_lsd (4 candidates), all cells" [count {t:*}]
line "counts plus one to eight of each candidate (count_plus)" [count [list w:count_plus %ci*$stop w:cand_count %ci*$stop %d t:* %i]]
line "carried counts of all slots (carried_count)" [count [list w:carried_count %ci*$stop w:hit %ci*$stop %d w:count_plus %ci*$stop %d t:* %i]]
line "captured steps of all slots (step_if_captured)" [count [list w:step_if_captured %ci*$stop {*}$feeds %d t:* %i]]
close $report
