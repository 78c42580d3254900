set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# banks in slot order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set macros_per_bank 3
set banks_per_column 2
if {[llength $macros] != 24} {
  error "macro placement: expected 24 $::env(MACRO_MASTER) instances, found [llength $macros]"
}

set master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro x positions stay on the site grid and y positions on the M4 pitch, so
# the macros' M4 pins sit on the M4 tracks.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]

# channel between the columns of one side, halos included
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set channel [expr {ceil($::env(MACRO_CHANNEL_WIDTH) / $site_width - 1e-6) * $site_width}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# columns, west to east
set west_outer $core_left
set west_inner [snap_up [expr {$west_outer + $macro_width + $channel}] $core_left $site_width]
set east_outer [snap_down [expr {$core_right - $macro_width}] $core_left $site_width]
set east_inner [snap_down [expr {$east_outer - $channel - $macro_width}] $core_left $site_width]
set columns [list \
  [list $west_outer MY] [list $west_inner MY] \
  [list $east_inner R0] [list $east_outer R0]]

# The two banks of a column sit flush with the core's top and bottom edges.
# The gap between them carries the west-edge pins and their wires.
set stack_height [expr {$macros_per_bank * $macro_height}]
set top_stack [snap_down [expr {$core_top - $stack_height}] 0 $m4_pitch]
set bottom_stack [snap_up $core_bottom 0 $m4_pitch]

set index 0
foreach name $macros {
  set bank [expr {$index / $macros_per_bank}]
  set word [expr {$index % $macros_per_bank}]
  lassign [lindex $columns [expr {$bank / $banks_per_column}]] x orientation
  if {$bank % $banks_per_column == 0} {
    set stack $top_stack
  } else {
    set stack $bottom_stack
  }
  set y [expr {$stack + ($macros_per_bank - 1 - $word) * $macro_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts [format "macro placement: bank %d word %d %-48s %8.3f %8.3f %s" $bank $word $name $x $y $orientation]
  incr index
}

# The placer fills the empty channels with logic of the centre, and every
# such cell adds wires across the inner column, where only M6 runs
# horizontally over the macros. The rows of each channel are therefore cut
# back to a strip beside the outer column's pins, which holds the bank's own
# cells (tie cells, delay cells on its inputs). A placement blockage would
# not do, since it leaves the channel's taps under it.
set strip $::env(MACRO_CHANNEL_OPEN)
set closed [list \
  [list [expr {$west_outer + $macro_width + $halo_x + $strip}] [expr {$west_inner - $halo_x}]] \
  [list [expr {$east_inner + $macro_width + $halo_x}] [expr {$east_outer - $halo_x - $strip}]]]
foreach span $closed {
  lassign $span left right
  set left [expr {round($left * $dbu)}]
  set right [expr {round($right * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orientation $direction $west_sites $step
    }
    set east_start [expr {$origin_x + int(ceil(double($right - $origin_x) / $step)) * $step}]
    set east_sites [expr {$sites - ($east_start - $origin_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_start $origin_y $orientation $direction $east_sites $step
    }
  }
  puts [format "macro placement: no rows in the channel from %.3f to %.3f um" \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# What rows stay outside the inner columns (the strips and the gaps between
# the banks of the outer columns) are kept from global placement as well, so
# that only cells which repair or legalization puts there, and the fixed tie
# cells, stand outside the centre.
set outside [list \
  [list $core_left [expr {$west_inner - $halo_x}]] \
  [list [expr {$east_inner + $macro_width + $halo_x}] $core_right]]
foreach span $outside {
  lassign $span left right
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

puts [format "macro placement: channel %.3f um, centre %.3f um wide, gap between banks %.3f um" \
  $channel [expr {$east_inner - $west_inner - $macro_width}] [expr {$top_stack - $bottom_stack - $stack_height}]]
