set corner $::env(VIEW_CORNER)
foreach lib [concat [set ::env([string toupper $corner]_LIB_FILES)] $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The integration views leave the port drivers out, since the parent times
# its own drivers into the block's pins.
set ::clock_tree_built 1
read_sdc constraints/uoq_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name uoq_$corner -cell_name uoq $::env(HANDOFF_DIR)/uoq_$corner.lib
