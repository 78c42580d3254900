# gatesyn script, run from the repository's root by tools/tools.mk
set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

set_thread_count 4

# the first library sets the units (ps, fF), so the macro's comes last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_liberty $::env(MACRO_LIB)

# cells the kit's flow bars, flops without a scan twin, and sequential cells
# the design never needs (scan flops come in by the swap after the floorplan)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) $::env(MACRO_LEF)]
flow_source $::env(SET_RC_TCL)

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n cfg_rst_n}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/worst_paths.txt
report_estimate > $out/estimate.txt

# summary
set instances 0
set area 0.0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr instances
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[get_property $cell is_macro]} {
        incr macros
    }
}
set summary [open $out/summary.txt w]
puts $summary "instances $instances"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates [llength [get_cells -filter "ref_name =~ ICG*"]]"
puts $summary "slvt_instances $slvt"
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $instances}]]
puts $summary [format "area_um2 %.1f" $area]
# ideal clocks and unbuffered nets, before any repair
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
