# Moves each pin that the fix names onto its net, creating the fix's new
# nets, and returns the touched nets by name.
proc fix_connect {block connections} {
  set touched [dict create]
  foreach entry $connections {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal fix: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal fix: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set old [$iterm getNet]

    # Spares and their tie nets are dont_touch against repair, which also
    # bars a change of their pins, so the mark is lifted for the move alone.
    set marked {}
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        lappend marked $object
        $object setDoNotTouch 0
      }
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    foreach object $marked {
      $object setDoNotTouch 1
    }
  }
  return $touched
}
