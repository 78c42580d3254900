# Clock gates in a faster Vt. Each entry of CLOCK_GATE_VT is an instance
# pattern and the master its gates take; a pattern that matches no clock
# gate stops the stage, so a renamed gate is not passed over.
if {[info exists ::env(CLOCK_GATE_VT)] && [llength $::env(CLOCK_GATE_VT)] > 0} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach {pattern master_name} $::env(CLOCK_GATE_VT) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "gate_vt: no master $master_name"
    }
    set swapped 0
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        if {![$inst swapMaster $master]} {
          error "gate_vt: [$inst getName] cannot take $master_name"
        }
        incr swapped
      }
    }
    if {$swapped == 0} {
      error "gate_vt: no clock gate matches $pattern"
    }
    puts "gate_vt: $swapped clock gates $pattern now $master_name"
  }
}
