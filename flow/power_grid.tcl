add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps at the kit's usual pitch. Half of it kept the rails' runs
# shorter, but the via stacks down to M2 under every strap took a third of
# M4's tracks at each strap column, which the crossbars need.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0

# Each SRAM draws about 8 mA, which M6 cannot carry far within the drop
# budget, so every macro column gets two M7 pairs right above it. Each
# channel between the columns gets one pair, and the centre a pair about
# every 10.8 um.
set macro_width [expr {double([[[ord::get_db] findMaster $::env(MACRO_MASTER)] getWidth]) / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend columns [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set columns [lsort -real -unique $columns]
set m7_width 0.544
set m7_spacing 0.48
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set pair_pitch [expr {$macro_width / 2}]
set pair_offset [expr {($pair_pitch - $pair_width) / 2}]
foreach column $columns {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $pair_pitch -offset [expr {$column - $core_left + $pair_offset}] -number_of_straps 2
}
foreach {left right} $columns {
  set channel_middle [expr {($left + $macro_width + $right) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $pair_width}] \
    -offset [expr {$channel_middle - $core_left - $pair_width / 2}] -number_of_straps 1
}
set centre_left [expr {[lindex $columns 1] + $macro_width}]
set centre_right [lindex $columns 2]
set centre_pairs [expr {round(($centre_right - $centre_left) / $::env(PDN_M7_CENTRE_PITCH))}]
set centre_pitch [expr {($centre_right - $centre_left) / $centre_pairs}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $centre_pitch \
  -offset [expr {$centre_left - $core_left + ($centre_pitch - $pair_width) / 2}] -number_of_straps $centre_pairs

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart against the 45 nm of the DRC
# deck, so the M6 to M7 vias get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid: M5 straps under the M7 pairs, down to the macros' M4 supply
# bars, and M6 straps three pairs to a macro. The macros of a column abut, so
# the grid keeps a halo at the sides alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list [lindex $::env(MACRO_PLACE_HALO) 0] 0]
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing [expr {$m7_width + $m7_spacing - 0.312}] \
  -pitch $pair_pitch -offset [expr {$pair_offset + ($m7_width - 0.312) / 2}]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.6 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
