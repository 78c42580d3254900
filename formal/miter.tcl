set gold_rtl $::env(GOLD_RTL)
set gate_rtl $::env(GATE_RTL)
set sram $::env(SRAM)
set out $::env(OUT)
set narrow [expr {$::env(SEARCH) eq "narrow"}]
set late_reset [expr {[info exists ::env(LATE_RESET)] ? $::env(LATE_RESET) : 1}]
set here [file dirname [file normalize [info script]]]
set root [file dirname $here]

proc prepare {rtl sram narrow} {
  global here root late_reset
  yosys read_slang --ignore-assertions --top uoq_formal -G NARROW=$narrow -G LATE_RESET=$late_reset {*}[lsort [glob $rtl/*.sv]] \
      $root/tb/fakeregfile_32x46.sv $here/icg_model.sv $here/uoq_formal.sv
  yosys hierarchy -top uoq_formal
  yosys proc

  # register port cut off: its requests become inputs, its read data an output
  yosys expose -input w:u_uoq.access_valid w:u_uoq.access_write w:u_uoq.access_address w:u_uoq.access_write_data
  yosys expose w:u_uoq.access_read_data
  yosys delete -port uoq_formal/reg_ack uoq_formal/reg_rdata

  # the narrow search leaves the registers at their reset values
  if {$narrow} {
    yosys delete -port uoq_formal/u_uoq.access_valid
    yosys setundef -undriven -zero w:u_uoq.access_valid
  }

  # SRAMs cut off: read data become inputs, the macro pins outputs
  if {$sram eq "cut"} {
    yosys expose -input w:u_uoq.g_bank*.u_sram.read_data
    yosys expose w:u_uoq.g_bank*.u_sram.write_enable w:u_uoq.g_bank*.u_sram.write_address \
        w:u_uoq.g_bank*.u_sram.write_data w:u_uoq.g_bank*.u_sram.read_address
  }
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean

  # clock gates become enables on the one core clock
  yosys opt_clean
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean
  yosys formalff -declockgate
  yosys formalff -clk2ff
  yosys delete -port uoq_formal/core_clk
  yosys setundef -undriven -zero w:core_clk
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean
  yosys setundef -zero -init
  yosys check -assert
}

prepare $gold_rtl $sram $narrow
yosys rename uoq_formal gold
yosys design -stash gold

prepare $gate_rtl $sram $narrow
yosys rename uoq_formal gate
yosys design -copy-from gold -as gold gold

# The miter runs both copies side by side. The lockstep model runs gold
# alone and checks gate's next state and outputs against it in every step.
if {$::env(MODEL) eq "lockstep"} {
  yosys write_json $out.pair.json
  puts [exec python3 $here/lockstep.py $out.pair.json $out.json {*}$::env(PRIVATE)]
  file delete $out.pair.json
  yosys design -reset
  yosys read_json $out.json
  yosys hierarchy -top lockstep
} else {
  yosys miter -equiv -flatten gold gate miter
  yosys hierarchy -top miter
}
yosys opt -fast
yosys setundef -undriven -zero
yosys techmap
yosys aigmap
yosys opt -fast
yosys tee -o $out.stat stat
yosys write_aiger -zinit -map $out.map $out.aig
