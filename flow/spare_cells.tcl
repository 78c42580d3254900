set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc database_units {value} {
  return [expr {round($value * $::dbu)}]
}

# cells of one cluster, named by their function and a count
set cluster_cells {}
set counts [dict create]
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $name -> function
  set type [string tolower $function]
  dict incr counts $type
  lappend cluster_cells [list ${type}_[expr {[dict get $counts $type] - 1}] $master]
}
set ties {}
foreach {level name} [list low $::env(SPARE_TIE_LOW_CELL) high $::env(SPARE_TIE_HIGH_CELL)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend ties $level $master [$mterm getName]
    }
  }
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spare cells: no net on the port $name"
  }
  return [$port getNet]
}
set clock_net [port_net $::env(SPARE_CLOCK_PORT)]
set scan_enable_net [port_net $::env(SCAN_ENABLE_PORT)]

# Usable rows leave out the bands along the north and south edges, which
# the pin rows fill.
set band [database_units $::env(SPARE_EDGE_BAND)]
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  if {[$box yMin] < $core_bottom + $band || [$box yMax] > $core_top - $band} {
    continue
  }
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getSpacing] [$row getOrient]]
}

proc on_rows {x y} {
  foreach row $::rows {
    lassign $row left right bottom top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# cluster points, each {x y kind}
set points {}

# the spot on a usable row nearest to a location
proc usable_spot {x y} {
  set best {}
  set best_distance 1e12
  foreach row $::rows {
    lassign $row left right bottom top
    set spot_x [expr {min(max($x, $left), $right - 1)}]
    set spot_y [expr {min(max($y, $bottom), $top - 1)}]
    set d [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best [list $spot_x [expr {($bottom + $top) / 2}] $d]
    }
  }
  return $best
}

proc point_within {x y limit} {
  foreach point $::points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# the centre between the inner macro columns
set centre_left $core_left
set centre_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < ($core_left + [$core xMax]) / 2} {
    set centre_left [expr {max($centre_left, [$box xMax])}]
  } else {
    set centre_right [expr {min($centre_right, [$box xMin])}]
  }
}

# Staggered lattice over the centre, from edge to edge and from band to
# band, its pitch shortened in each direction to fit a whole number of
# steps. A point on an edge moves to the nearest usable spot.
proc fitted {span pitch} {
  set steps [expr {max(1, int(ceil(double($span) / $pitch)))}]
  return [list $steps [expr {double($span) / $steps}]]
}
set pitch [database_units $::env(SPARE_PITCH)]
set lattice_bottom [expr {$core_bottom + $band}]
set lattice_top [expr {$core_top - $band}]
lassign [fitted [expr {$centre_right - $centre_left}] $pitch] columns step_x
lassign [fitted [expr {$lattice_top - $lattice_bottom}] $pitch] lines step_y
for {set j 0} {$j <= $lines} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set x [expr {round($centre_left + $i * $step_x)}]
    set y [expr {round($lattice_bottom + $j * $step_y)}]
    lappend points [list {*}[lrange [usable_spot $x $y] 0 1] lattice]
  }
}

# denser lattice over the control units' registers
set dense_pitch [database_units $::env(SPARE_DENSE_PITCH)]
set dense_spacing [database_units $::env(SPARE_DENSE_SPACING)]
set dense_boxes {}

# the span of the central share of a unit's registers
proc central {values} {
  set values [lsort -integer $values]
  set last [expr {[llength $values] - 1}]
  set cut [expr {round((1.0 - $::env(SPARE_DENSE_SHARE)) / 2 * $last)}]
  return [list [lindex $values $cut] [lindex $values [expr {$last - $cut}]]]
}

foreach prefixes $::env(SPARE_DENSE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "spare cells: no registers named $prefixes"
  }
  lassign [central $xs] left right
  lassign [central $ys] bottom top
  lappend dense_boxes [list $left $bottom $right $top $prefixes]
  for {set j 0} {$bottom + $j * $dense_pitch <= $top} {incr j} {
    for {set i [expr {$j % 2}]} {$left + $i * $dense_pitch <= $right} {incr i 2} {
      set x [expr {$left + $i * $dense_pitch}]
      set y [expr {$bottom + $j * $dense_pitch}]
      if {[on_rows $x $y] && ![point_within $x $y $dense_spacing]} {
        lappend points [list $x $y dense]
      }
    }
  }
}

proc in_dense_box {x y} {
  foreach box $::dense_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# The coverage pass samples every fourth row of the centre and every row of
# the strips and of the gaps between the banks, whose rows reach past the
# centre. The bands along the edges are sampled too, since their cells need
# a nearby cluster as much as any.
set step [database_units $::env(SPARE_SAMPLE_STEP)]
set reach [database_units $::env(SPARE_COVER_REACH)]
set dense_reach [database_units $::env(SPARE_DENSE_COVER_REACH)]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_bottom) / $row_height}]
  set outside [expr {[$box xMin] < $centre_left || [$box xMax] > $centre_right}]
  if {!$outside && $index % $::env(SPARE_SAMPLE_ROWS) != 0 && [$box yMax] != $core_top} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    set limit [expr {[in_dense_box $x $y] ? $dense_reach : $reach}]
    set nearest 1e12
    foreach point $points {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    lappend samples [list $x $y $limit $nearest]
  }
}

# coverage pass, the sample farthest beyond its reach first
while {1} {
  set worst -1
  set worst_excess 0
  set index 0
  foreach sample $samples {
    lassign $sample x y limit nearest
    if {$nearest - $limit > $worst_excess} {
      set worst $index
      set worst_excess [expr {$nearest - $limit}]
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  # Of the usable spots within reach of the worst sample, the one that
  # covers the most uncovered samples is taken.
  lassign [lindex $samples $worst] worst_x worst_y worst_limit
  set uncovered {}
  foreach sample $samples {
    lassign $sample x y limit nearest
    if {$nearest > $limit} {
      lappend uncovered $sample
    }
  }
  set spot [lrange [usable_spot $worst_x $worst_y] 0 1]
  set best_count 0
  set radius [expr {$worst_limit / $step}]
  for {set dx -$radius} {$dx <= $radius} {incr dx} {
    for {set dy [expr {abs($dx) - $radius}]} {$dy <= $radius - abs($dx)} {incr dy} {
      set candidate_x [expr {$worst_x + $dx * $step}]
      set candidate_y [expr {$worst_y + $dy * $step}]
      if {![on_rows $candidate_x $candidate_y]} {
        continue
      }
      set count 0
      foreach sample $uncovered {
        lassign $sample x y limit
        if {abs($candidate_x - $x) + abs($candidate_y - $y) <= $limit} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set spot [list $candidate_x $candidate_y]
      }
    }
  }
  lappend points [list {*}$spot coverage]
  set updated {}
  foreach sample $samples {
    lassign $sample x y limit nearest
    set d [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    lappend updated [list $x $y $limit [expr {min($nearest, $d)}]]
  }
  set samples $updated
}

# Pruning. A point goes when every sample within its reach keeps another
# point within the sample's own reach. Coverage points are tried first, then
# the lattice, then the dense lattice, which serves the units where a fix is
# most likely. Within a kind the point that covers the fewest samples goes
# first, and of those the one added last. A drop only ever takes cover away,
# so a point found needed stays needed and one pass in this order suffices.
set covers {}
set cover_counts [lrepeat [llength $samples] 0]
foreach point $points {
  lassign $point point_x point_y
  set covered {}
  set index 0
  foreach sample $samples {
    lassign $sample x y limit
    if {abs($point_x - $x) + abs($point_y - $y) <= $limit} {
      lappend covered $index
      lset cover_counts $index [expr {[lindex $cover_counts $index] + 1}]
    }
    incr index
  }
  lappend covers $covered
}

set order {}
set index 0
foreach point $points covered $covers {
  set rank [lsearch -exact {coverage lattice dense} [lindex $point 2]]
  lappend order [list $index $rank [llength $covered]]
  incr index
}
set order [lsort -decreasing -integer -index 0 $order]
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]

set dropped [dict create]
foreach entry $order {
  set index [lindex $entry 0]
  set needed 0
  foreach sample [lindex $covers $index] {
    if {[lindex $cover_counts $sample] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach sample [lindex $covers $index] {
    lset cover_counts $sample [expr {[lindex $cover_counts $sample] - 1}]
  }
  dict set dropped $index 1
}

set proposed [dict create lattice 0 dense 0 coverage 0]
set pruned [dict create lattice 0 dense 0 coverage 0]
set kept {}
set index 0
foreach point $points {
  set kind [lindex $point 2]
  dict incr proposed $kind
  if {[dict exists $dropped $index]} {
    dict incr pruned $kind
  } else {
    lappend kept $point
  }
  incr index
}
set points $kept

# Sites taken by taps, end caps, fixed and firm cells and hard blockages.
# Movable cells are ignored, since detailed placement moves the logic off
# the fixed clusters.
set taken [dict create]
proc take_sites {left bottom right top} {
  foreach row $::rows {
    lassign $row row_left row_right row_bottom row_top
    if {$row_bottom < $top && $row_top > $bottom && $row_left < $right && $row_right > $left} {
      dict lappend ::taken $row_bottom [list $left $right]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc sites_free {bottom left right} {
  if {![dict exists $::taken $bottom]} {
    return 1
  }
  foreach span [dict get $::taken $bottom] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
      return 0
    }
  }
  return 1
}

# cluster layout, widest cell first, nearest row first, left to right
proc lay_cluster {cells x y} {
  set half [expr {$::env(SPARE_WINDOW_SITES) / 2}]
  set row_reach [database_units $::env(SPARE_ROW_REACH)]
  set candidates {}
  foreach row $::rows {
    lassign $row left right bottom top site
    if {$x < $left - $half * $site || $x >= $right + $half * $site} {
      continue
    }

    # the window stays its full width inside the row, and a row narrower
    # than the window, such as a strip, is taken whole
    set window_left [expr {$left + (($x - $left) / $site - $half) * $site}]
    set window_left [expr {max($left, min($window_left, $right - 2 * $half * $site))}]
    set window_right [expr {min($right, $window_left + 2 * $half * $site)}]
    lappend candidates [list [expr {abs(($bottom + $top) / 2 - $y)}] $window_left $window_right $row]
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell inst master width
    set done 0
    foreach candidate $candidates {
      lassign $candidate offset window_left window_right row
      if {$offset > $row_reach} {
        break
      }
      lassign $row left right bottom top site orient
      for {set cell_x $window_left} {$cell_x + $width <= $window_right} {incr cell_x $site} {
        if {[sites_free $bottom $cell_x [expr {$cell_x + $width}]]} {
          $inst setOrient $orient
          $inst setLocation $cell_x $bottom
          $inst setPlacementStatus FIRM
          dict lappend ::taken $bottom [list $cell_x [expr {$cell_x + $width}]]
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error [format "spare cells: no room for %s near %.3f %.3f um" [$inst getName] [microns $x] [microns $y]]
    }
  }
}

# create, tie and lay each cluster
set index 0
set cluster_boxes {}
set report [open $::env(REPORTS_DIR)/3_place_spares.rpt w]
foreach point $points {
  lassign $point x y kind
  set cells {}
  set tie_nets {}
  foreach {level master pin} $ties {
    set net [odb::dbNet_create $block spare_${index}_$level]
    set tie [odb::dbInst_create $block $master spare_${index}_tie_$level]
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    lappend tie_nets $net
    lappend cells [list $tie $master [$master getWidth]]
  }

  # The gates' inputs alternate between the two tie nets a cell at a time,
  # which halves each tie cell's load and leaves a constant of either level
  # in the cluster for a fix.
  set member 0
  foreach cell $cluster_cells {
    lassign $cell type master
    set inst [odb::dbInst_create $block $master spare_${index}_$type]
    set net [lindex $tie_nets [expr {$member % 2}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$master isSequential] && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {[$master isSequential] && $pin eq "SI"} {
        continue
      } elseif {[$master isSequential]} {
        $iterm connect [lindex $tie_nets 0]
      } else {
        $iterm connect $net
      }
    }

    # The flop joins a scan chain in the stitch that follows and stays free,
    # because the tree builder cannot connect the clock of a dont_touch
    # register.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend cells [list $inst $master [$master getWidth]]
    incr member
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lay_cluster $cells $x $y

  set left 1e12
  set bottom 1e12
  set right 0
  set top 0
  foreach cell $cells {
    set box [[lindex $cell 0] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lappend cluster_boxes [list $left $bottom $right $top]
  puts $report [format "cluster %3d %-8s point %8.3f %8.3f  cells %8.3f %8.3f to %8.3f %8.3f" \
    $index $kind [microns $x] [microns $y] [microns $left] [microns $bottom] [microns $right] [microns $top]]
  incr index
}

set kinds [dict create lattice 0 dense 0 coverage 0]
foreach point $points {
  dict incr kinds [lindex $point 2]
}
puts $report ""
puts $report [format "clusters %d: lattice %d, dense %d, coverage %d" $index \
  [dict get $kinds lattice] [dict get $kinds dense] [dict get $kinds coverage]]
puts $report [format "before pruning %d: lattice %d, dense %d, coverage %d" [llength $order] \
  [dict get $proposed lattice] [dict get $proposed dense] [dict get $proposed coverage]]
puts $report [format "pruned %d: lattice %d, dense %d, coverage %d" [dict size $dropped] \
  [dict get $pruned lattice] [dict get $pruned dense] [dict get $pruned coverage]]
foreach box $dense_boxes {
  lassign $box left bottom right top prefixes
  puts $report [format "dense box %-32s %8.3f %8.3f to %8.3f %8.3f" [join $prefixes " "] \
    [microns $left] [microns $bottom] [microns $right] [microns $top]]
}
puts $report ""
foreach cell $cluster_cells {
  lassign $cell type master
  puts $report [format "%-10s %-24s %d" $type [$master getName] $index]
}
foreach {level master pin} $ties {
  puts $report [format "%-10s %-24s %d" tie_$level [$master getName] $index]
}

# Every site of every row, strips and gaps included, must lie within the
# reach limit of a laid cluster, so that cells that repair and the clock
# tree add later are covered too.
set limit [database_units $::env(SPARE_REACH_LIMIT)]
set worst 0
set worst_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e12
    foreach cluster $cluster_boxes {
      lassign $cluster left bottom right top
      set d [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
puts $report [format "farthest row site %.1f um from a cluster, at %.3f %.3f um" [microns $worst] \
  [microns [lindex $worst_at 0]] [microns [lindex $worst_at 1]]]
close $report
if {$worst > $limit} {
  error [format "spare cells: a row site lies %.1f um from every cluster, over %s um" [microns $worst] $::env(SPARE_REACH_LIMIT)]
}
puts "spare cells: $index clusters ([dict get $kinds lattice] lattice, [dict get $kinds dense] dense,\
  [dict get $kinds coverage] coverage), [dict size $dropped] pruned, [expr {$index * [llength $cluster_cells]}] spare cells"

# share of spare cells among the placed logic cells, ties not counted
proc spare_share {} {
  set logic 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr logic
        if {[regexp $::env(SPARE_NAME) [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
          incr spares
        }
        break
      }
    }
  }
  return [format "spare cells %d of %d placed logic cells, %.2f %%" $spares $logic [expr {100.0 * $spares / $logic}]]
}
