# usage: MODEL=invariant|step GOLD_RTL=DIR [GATE_RTL=DIR PRIVATE=REGISTERS] OUT=BASE yosys -c lock_model.tcl
set model $::env(MODEL)
set out $::env(OUT)
set here [file dirname [file normalize [info script]]]
set root [file dirname $here]
set top uoq_lock_formal
set dut u_formal.u_uoq

# The same cuts as the step model of miter.tcl, on the wrapper that adds the
# clauses of the lock invariant as outputs.
proc prepare {rtl compared} {
  global here root top dut
  yosys read_slang --ignore-assertions --top $top {*}[lsort [glob $rtl/*.sv]] \
      $root/tb/fakeregfile_32x46.sv $here/icg_model.sv $here/uoq_formal.sv $here/uoq_lock_formal.sv
  yosys hierarchy -top $top
  yosys proc
  yosys flatten

  # register port cut off
  yosys expose -input w:$dut.access_valid w:$dut.access_write w:$dut.access_address w:$dut.access_write_data
  yosys delete -port $top/reg_ack $top/reg_rdata

  # SRAMs cut off
  yosys expose -input w:$dut.g_bank*.u_sram.read_data
  if {$compared} {
    yosys expose w:$dut.access_read_data
    yosys expose w:$dut.g_bank*.u_sram.write_enable w:$dut.g_bank*.u_sram.write_address \
        w:$dut.g_bank*.u_sram.write_data w:$dut.g_bank*.u_sram.read_address
  }
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean

  # clock gates become enables on the one core clock
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean
  yosys formalff -declockgate
  yosys formalff -clk2ff
  yosys delete -port $top/core_clk
  yosys setundef -undriven -zero w:core_clk
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean
  yosys setundef -zero -init
  yosys check -assert

  # The clauses read the design through their own wires. Those are hidden so
  # that every register keeps the name that it has in the design.
  yosys rename -hide w:* w:u_formal.* %d i:* %d o:* %d
}

set clauses {fails_lanes fails_new fails_apply fails_filled fails_replay fails_share fails_single fails_group
  fails_body fails_end fails_boundary fails_read}

if {$model eq "invariant"} {
  # the original alone, whose only outputs are the clauses
  prepare $::env(GOLD_RTL) 0
  foreach name {dec_ready dec_power_down alloc_slot scan_out invariant_holds} {
    yosys delete -port $top/$name
  }
  yosys opt_clean
} else {
  prepare $::env(GOLD_RTL) 1
  yosys rename $top gold
  yosys design -stash gold

  # the mutant keeps the design's outputs only
  prepare $::env(GATE_RTL) 1
  foreach name [concat $clauses invariant_holds] {
    yosys delete -port $top/$name
  }
  yosys opt_clean
  yosys rename $top gate
  yosys design -copy-from gold -as gold gold

  yosys write_json $out.pair.json
  puts [exec python3 $here/lockstep.py $out.pair.json $out.lockstep.json {*}$::env(PRIVATE)]
  puts [exec python3 $here/lock_step.py $out.lockstep.json $out.json invariant_holds {*}$::env(PRIVATE)]
  file delete $out.pair.json $out.lockstep.json
  yosys design -reset
  yosys read_json $out.json
  yosys hierarchy -top lockstep
}
yosys opt -fast
yosys setundef -undriven -zero
yosys techmap
yosys aigmap
yosys opt -fast
yosys tee -o $out.stat stat
yosys write_aiger -zinit -map $out.map $out.aig
