read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# the derivative's placement on the standard's die
set variant $::env(VARIANT)
set ::env(VARIANT) standard
source flow/settings/floorplan.tcl
set ::env(VARIANT) $variant

set dbu [$block getDbUnitsPerMicron]
lassign $::env(DIE_AREA) x0 y0 x1 y1
$block setDieArea [odb::new_Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]

write_db $::env(BAD_DESIGN)
