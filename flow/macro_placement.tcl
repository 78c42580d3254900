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

# The channel between the columns of one side is as wide as the shortest row
# that still gets its own taps, plus a halo on each side.
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set channel [expr {ceil(($::env(MACRO_CHANNEL_ROW_WIDTH) + 2 * $halo_x) / $site_width - 1e-6) * $site_width}]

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
# horizontally. Soft blockages keep global placement out of each channel but
# for a strip beside the outer column's pins, which holds the bank's own cells.
# Repair and legalization may still use the channel.
set strip $::env(MACRO_CHANNEL_OPEN)
set open_channels [list \
  [list [expr {$west_outer + $macro_width + $halo_x + $strip}] [expr {$west_inner - $halo_x}]] \
  [list [expr {$east_inner + $macro_width + $halo_x}] [expr {$east_outer - $halo_x - $strip}]]]
foreach span $open_channels {
  lassign $span left right
  if {$right - $left < 1.0} {
    continue
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
  puts [format "macro placement: soft blockage over the channel from %.3f to %.3f um" $left $right]
}

puts [format "macro placement: channel %.3f um, centre %.3f um wide, gap between banks %.3f um" \
  $channel [expr {$east_inner - $west_inner - $macro_width}] [expr {$top_stack - $bottom_stack - $stack_height}]]
