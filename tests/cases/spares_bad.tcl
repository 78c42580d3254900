source flow/settings/place.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::env(SPARE_NAME) [$inst getName] - index]} {
    dict lappend clusters $index $inst
  }
}

# every cluster within the lattice pitch of a register of the read control
set limit [expr {round($::env(SPARE_PITCH) * [$block getDbUnitsPerMicron])}]
set near [dict create]
foreach inst [$block getInsts] {
  if {![string match u_read_ctrl.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  dict for {index members} $clusters {
    foreach member $members {
      lassign [center $member] member_x member_y
      if {abs($member_x - $x) + abs($member_y - $y) <= $limit} {
        dict set near $index 1
      }
    }
  }
}

foreach index [dict keys $near] {
  foreach inst [dict get $clusters $index] {
    odb::dbInst_destroy $inst
  }
  foreach level {low high} {
    odb::dbNet_destroy [$block findNet spare_${index}_$level]
  }
  dict unset clusters $index
}
puts "spares bad: removed clusters [lsort -integer [dict keys $near]]"

# one more cluster without its XNOR2
set index [lindex [lsort -integer [dict keys $clusters]] 0]
odb::dbInst_destroy [$block findInst spare_${index}_xnor2_0]
puts "spares bad: removed spare_${index}_xnor2_0"

write_def $::env(BAD_DEF)
