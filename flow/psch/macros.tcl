# SRAM macros by instance name, flush with the north and south core edges

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDefUnits]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDefUnits]}]
}

set pq {}
foreach index {0 1 2 3} {
  lappend pq [find_macro $block "u_pull_queue.u_pq$index.u_macro"]
}
set head [find_macro $block "u_source_table.u_head.u_macro"]
set tail [find_macro $block "u_source_table.u_tail.u_macro"]
set def0 [find_macro $block "u_arbiter.u_def0.u_macro"]
set def1 [find_macro $block "u_arbiter.u_def1.u_macro"]
set txq0 [find_macro $block "u_tx_queue.u_txq0.u_macro"]
set txq1 [find_macro $block "u_tx_queue.u_txq1.u_macro"]

# Macro pins are all on the west edge in R0, so pairs stand mirrored (MY, then R0) with their
# pins facing a shared channel of logic, and back to back between pairs. The width left over
# beside the macros of the north row is shared out by weight: 1 for a channel between pull
# queue macros, 1.2 for one between register files (more pins), 0.4 between the two groups
# and 0.3 on the east side.
set inset 25.0
set north_width 0.0
foreach inst [list {*}$pq $head $tail $def0 $def1] {
  set north_width [expr {$north_width + [macro_width $inst]}]
}
set spare [expr {$core_right - $core_left - $inset - $north_width}]
set unit [expr {$spare / (2 * 1.0 + 2 * 1.2 + 0.4 + 0.3)}]
set pq_channel [expr {1.0 * $unit}]
set file_channel [expr {1.2 * $unit}]
set group_gap [expr {0.4 * $unit}]

set placements {}
set x [expr {$core_left + $inset}]
foreach {inst orientation gap} [list \
  [lindex $pq 0] MY $pq_channel [lindex $pq 1] R0 0 \
  [lindex $pq 2] MY $pq_channel [lindex $pq 3] R0 $group_gap \
  $head MY $file_channel $tail R0 0 \
  $def0 MY $file_channel $def1 R0 0] {
  lappend placements $inst $orientation $x [expr {$core_top - [macro_height $inst]}]
  set x [expr {$x + [macro_width $inst] + $gap}]
}

# transmit queue pair in the middle of the south edge, with a pull queue channel between
set south_width [expr {[macro_width $txq0] + $pq_channel + [macro_width $txq1]}]
set x [expr {($core_left + $core_right - $south_width) / 2}]
lappend placements $txq0 MY $x $core_bottom
set x [expr {$x + [macro_width $txq0] + $pq_channel}]
lappend placements $txq1 R0 $x $core_bottom

# place_macro puts the macro pins on the routing tracks, which can lift a north macro a fraction
# of a track above the core. Such a macro is moved down a grid step at a time until it fits.
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach {inst orientation x y} $placements {
  set x [expr {floor($x * $dbu / $grid) * $grid / $dbu}]
  set y [expr {floor($y * $dbu / $grid) * $grid / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - double($grid) / $dbu}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 922 [format "%s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Channels in front of macro pins are kept half free for the hold buffers that the macro inputs need.
# The blockages are soft, because detailed placement takes any hard blockage as full, whatever its density.
foreach {mirrored upright} [list [lindex $pq 0] [lindex $pq 1] [lindex $pq 2] [lindex $pq 3] \
  $head $tail $def0 $def1 $txq0 $txq1] {
  set left [[$mirrored getBBox] xMax]
  set right [[$upright getBBox] xMin]
  set bottom [expr {min([[$mirrored getBBox] yMin], [[$upright getBBox] yMin])}]
  set top [expr {max([[$mirrored getBBox] yMax], [[$upright getBBox] yMax])}]
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setMaxDensity 50
  $blockage setSoft
}
