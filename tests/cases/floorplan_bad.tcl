read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# an east macro turned so its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# the stall pin moved to the west edge on M4
place_pin -pin_name alloc_stall -layer M4 -location {0.05 50.0} -force_to_die_boundary

# one scan input cut off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a die other than the frozen one, as a netlist with less area would give
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(176.472 * $dbu)}] [expr {round(110.43 * $dbu)}]]

write_db $::env(RESULTS_DIR)/bad/3_place.odb
