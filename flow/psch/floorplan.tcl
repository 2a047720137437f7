# core and die from the synthesized netlist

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

# core at the starting utilization and aspect ratio, on whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(PSCH_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $::env(PSCH_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height / 2) * 2 * $row_height}]

# The margin leaves room for the pins outside the rows, and keeps the core on the site grid.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 911 [format "%d cells of %.1f um2 (flops as scan flops), %d macros of %.1f um2" \
  $cells $cell_area $macros $macro_area]
utl::info FLW 912 [format "core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  $die_width $die_height]
