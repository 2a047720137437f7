# CI checks on a placed database: constraints that match nothing, unconstrained endpoints,
# macro legality and supply connections, for the SDC in PSCH_MODE_SDC

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# libraries at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::psch_$command
  proc ::$command {args} [format {
    set found [psch_%1$s {*}$args]
    if {![llength $found]} {
      fail "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
read_sdc $::env(PSCH_MODE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::psch_$command ::$command
}

# check_setup: unconstrained endpoints, unclocked registers, ports without delays, loops.
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode the
# registers behind every gate look unclocked. Sign-off times them, and the flow checks only func.
if {[string match *func* $::env(PSCH_MODE_SDC)]} {
  estimate_parasitics -placement
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail [lindex $problem 0]
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
}

# macros: fixed, inside the core, on the manufacturing grid, unrotated and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# supplies: every supply pin on a net of its kind, and both grids connected
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
    incr supply_pins
  }
}
puts "$supply_pins supply pins checked"
# Before detailed placement the cells stand off their rows, so only the grid and the fixed cells are traced.
set grid_args {}
if {[catch {check_placement}]} {
  set grid_args -floorplanning
  puts "cells not legalized yet: grid traced with -floorplanning"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: passed"
