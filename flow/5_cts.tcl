source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach lib [concat $libs $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW)

# A clock of only a few registers can be left without a tree, which
# sign-off fails, so it gets one buffer.
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr direct
    }
  }
  if {$direct > 0 && $direct <= $::env(SMALL_CLOCK_REGISTERS)} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $::env(CTS_BUF_LIST) end] \
      -buffer_name clkbuf_[get_name $clock] -net_name [get_name $clock]_tree
    puts "cts: [get_name $clock] reaches $direct registers and gets one buffer"
  }
}

# The chains were stitched before the tree had leaves. A link between two
# branches pays the clock's derates on both of them in shift hold, so the
# chains are stitched again branch by branch.
source flow/scan_reorder.tcl

detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
    error "cts: no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

tee -file $reports/5_cts_clock.rpt report_clock_latency
tee -file $reports/5_cts_clock.rpt -append report_clock_skew
foreach corner {slow fast} {
  tee -file $reports/5_cts_clock.rpt -append [list puts "$corner: mean core_clk arrival [mean_clock_arrival core_clk $corner]"]
}

# The SRAM clock gates stay on the register tree, and the tree builder
# balances each gate and its buffer with the registers, so that the gate is
# clocked early by its own delay. A later SRAM clock would worsen its input
# hold, and an earlier one would cost the write setup and the read path, so
# the stage fails on a macro clocked far from the registers' mean arrival.
set file [open $reports/5_cts_macro_clocks.rpt w]
set far {}
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  puts $file [format "%s: mean register arrival %.1f ps" $corner $mean]
  foreach inst [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] {
    foreach pin $::env(MACRO_CLOCK_PINS) {
      set name [get_full_name $inst]/$pin
      set offset [expr {[clock_arrival $name core_clk $corner] - $mean}]
      puts $file [format "%s %-56s %+6.1f" $corner $name $offset]
      if {abs($offset) > $::env(MACRO_CLOCK_WINDOW)} {
        lappend far $name
      }
    }
  }
}
close $file
if {[llength $far] > 0} {
  error "cts: [llength $far] SRAM clock pins more than $::env(MACRO_CLOCK_WINDOW) ps from the mean arrival, such as [lindex $far 0]"
}

tee -file $reports/5_cts_before_repair.rpt report_wns
tee -file $reports/5_cts_before_repair.rpt -append report_tns
tee -file $reports/5_cts_before_repair.rpt -append {report_worst_slack -min}
tee -file $reports/5_cts_before_repair.rpt -append {report_tns -min}

# The functional SDC holds scan_en at 0. Repair lifts that case, so the
# shift paths into SI get their hold cells too, and the clock gates pass their
# edges whatever the enable.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Setup repair adds no SLVT cell, so the share stays well under the quarter
# of instances that the specification allows.
repair_design
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# worst slack at some pins, hold at the fast corner or setup at the slow one
proc worst_slack_at {pins side} {
  set corner [expr {$side eq "min" ? "fast" : "slow"}]
  with_output_to_variable text {report_checks -path_delay $side -corner $corner -to $pins -format end}
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold at the SRAM address and enable inputs is met by delay cells on each
# bank's net ahead of its fan-out to the three macros, so that one cell
# serves all three. A cell that would cost the net its setup slack is taken
# out again, and hold repair below mends that net.
set bank_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp $::env(MACRO_HOLD_PINS) [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend bank_nets [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set delay_cells 0
set hold_file [open $reports/5_cts_sram_hold.rpt w]
dict for {net pins} $bank_nets {
  set pins [get_pins $pins]
  set before [worst_slack_at $pins min]
  for {set stage 0} {$stage < $::env(MACRO_DELAY_STAGES)} {incr stage} {
    if {[worst_slack_at $pins min] >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set cell [insert_buffer -load_pins $pins -buffer_cell $::env(MACRO_DELAY_CELL) \
      -buffer_name sram_hold -net_name sram_hold]
    if {$cell eq ""} {
      error "cts: no delay cell inserted on $net"
    }
    if {[worst_slack_at $pins max] < $::env(SETUP_SLACK_MARGIN)} {
      remove_buffers $cell
      break
    }
    set_dont_touch $cell
    incr delay_cells
  }
  puts $hold_file [format "%-40s %d pins, hold slack %7.2f ps, then %7.2f ps" $net [llength $pins] \
    $before [worst_slack_at $pins min]]
}
close $hold_file
puts "cts: [dict size $bank_nets] bank address and enable nets, $delay_cells delay cells ahead of the macros"

# The kit's delay cells are barred with the other weak cells, but hold
# repair may use them, since one stands for several buffers.
unset_dont_use $::env(HOLD_DELAY_CELLS)
# The hold that the stall's port asks of the parent follows the shortest
# way from the pin to a register. Repair can treat the stall as changing
# that much earlier than its budget, so that a layout keeps this hold near
# another layout's.
if {$::env(STALL_HOLD_MARGIN) > 0} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(STALL_HOLD_MARGIN)}] [get_ports alloc_stall]
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin
}
if {$::env(STALL_HOLD_MARGIN) > 0} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports alloc_stall]
}
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
estimate_parasitics -placement

# reports
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  incr instances
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
tee -file $reports/5_cts_summary.rpt report_design_area
tee -file $reports/5_cts_summary.rpt -append {report_worst_slack -max}
tee -file $reports/5_cts_summary.rpt -append report_wns
tee -file $reports/5_cts_summary.rpt -append report_tns
tee -file $reports/5_cts_summary.rpt -append {report_worst_slack -min}
tee -file $reports/5_cts_summary.rpt -append {report_tns -min}
tee -file $reports/5_cts_summary.rpt -append \
  [list puts [format "instances %d, SLVT %d (%.1f %%), SRAM delay cells %d" $instances $slvt [expr {100.0 * $slvt / $instances}] $delay_cells]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_cts_hold.rpt
report_checks -path_delay max -corner slow -from [get_ports alloc_stall] -fields {slew capacitance fanout} > $reports/5_cts_alloc_stall.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

write_db $::env(RESULTS_DIR)/5_cts.odb
