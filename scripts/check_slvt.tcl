set design $::env(CHECK_DEF)
set limit 25.0
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if {![file readable $design]} {
  puts "FAIL slvt share: cannot read $design"
  exit 1
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[catch {read_def $design} message]} {
  puts "FAIL slvt share: cannot read $design: $message"
  exit 1
}
set block [ord::get_db_block]

# Every placed instance counts, taps, end caps, fill, decap and macros
# included. Logic cells are those with a signal pin, which leaves out taps,
# end caps, fill and decap, so that fill cannot dilute the share.
set placed 0
set placed_slvt 0
set logic 0
set logic_slvt 0
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set master [$inst getMaster]
  set slvt [string match *_ASAP7_75t_SL [$master getName]]
  incr placed
  incr placed_slvt $slvt
  if {[$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr logic
      incr logic_slvt $slvt
      break
    }
  }
}

if {[llength $unplaced] > 0} {
  result "slvt placement" 0 "[llength $unplaced] instances unplaced, such as [lindex $unplaced 0], so the share is not defined"
}
foreach {name slvt total what} [list "slvt share" $placed_slvt $placed "placed instances" \
    "slvt share of logic" $logic_slvt $logic "logic cells"] {
  if {$total == 0} {
    result $name 0 "no $what in $design"
    continue
  }
  set share [expr {100.0 * $slvt / $total}]
  result $name [expr {$share <= $limit}] [format "%d of %d %s, %.2f %% (at most %.0f %%)" $slvt $total $what $share $limit]
}

if {$failures > 0} {
  exit 1
}
