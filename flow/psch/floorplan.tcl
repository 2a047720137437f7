# frozen core and die, with the starting utilization that the synthesized netlist gives in them

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Flops are counted at the area of their scan twin, because they are swapped right after this step.
proc scan_twin {db master} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster "SDFHx${drive}_$flavour"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr macros
  } else {
    set master [scan_twin $db $master]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}

# The outline was frozen with the RTL: 52% of standard cells (flops as scan flops) and macros at
# 1.5 to 1, on whole sites and rows. Later netlists keep it, so placements stay comparable.
set core_width $::env(PSCH_CORE_WIDTH)
set core_height $::env(PSCH_CORE_HEIGHT)

# The margin leaves room for the pins outside the rows, and keeps the core on the site grid.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 911 [format "%d cells of %.1f um2 (flops as scan flops), %d macros of %.1f um2" \
  $cells $cell_area $macros $macro_area]
utl::info FLW 912 [format "core %.3f x %.3f um at %.1f%% starting utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  $die_width $die_height]
