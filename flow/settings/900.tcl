# The 900 MHz speed grade (VARIANT=900): the standard outline, its macros,
# pins and grid, timed at 1.111 ns with the budgets of uoq_grades.sdc. See
# the specification, section 900 MHz speed grade.

# Setup repair may use SLVT cells, up to the quarter of instances that the
# specification allows, since the 800 MHz layout reached 4.3%.
set ::env(REPAIR_DONT_USE) {}

# The stall reaches the enables of the banks' SRAM read gates and of the
# bundle's slot and status gates, and at 1.111 ns it misses their setup by
# up to 20 ps in RVT gates. The gate's enable setup is about 60 ps in RVT
# and 37 ps in SLVT at the slow corner.
set ::env(CLOCK_GATE_VT) {
  g_bank*.u_bank.u_read_gate.u_cell ICGx2_ASAP7_75t_SL
  u_bundle.g_slot*.u_gate.u_cell ICGx2_ASAP7_75t_SL
  u_bundle.u_status_gate.u_cell ICGx2_ASAP7_75t_SL
}

# The grade's larger cells pack the crossbar band above the south edge
# tighter than the standard's, so its target density is lower and the cells
# spread into the free core, which keeps global route within capacity after
# repair.
set ::env(PLACE_DENSITY) 0.52
