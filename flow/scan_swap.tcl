set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net $::env(SCAN_ENABLE_PORT)"
}

# DFFHQN to SDFH of the same drive and Vt
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  # SDFH has the pins of DFFHQN plus SE and SI, so the flop is made anew
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI is tied to D, so a flop captures its
  # functional input in either mode and no tie net spans the block.
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH"
if {[llength $kept] > 0} {
  puts "scan swap: [llength $kept] sequential cells without a scan twin, such as [lrange $kept 0 4]"
}

global_connect
