# stream port registers placed beside their pins

# Each west and east stream port has its input or output register next to its pin, so that the
# neighbour's budget does not depend on where the rest of the unit lands. Registers are traced from
# the pins through buffers and inverters, or through up to two gates for ports such as valid and
# ready that pass a load enable first. They are fixed beside their pins just before global placement, which
# then places their logic around them, and released after it so that detailed placement legalizes
# them (release_registers.tcl). Placement regions would be the natural tool, but the global placer
# diverged with four narrow ones (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc port_registers {net direction gates} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set wanted [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    if {[[$iterm getMTerm] getIoType] ne $wanted} {
      continue
    }
    if {[is_register $master]} {
      lappend found $inst
      continue
    }
    set left [expr {[is_repeater $master] ? $gates : $gates - 1}]
    if {$left < 0} {
      continue
    }
    set other [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
    foreach next [$inst getITerms] {
      if {[[$next getMTerm] getIoType] eq $other && [$next getNet] ne "NULL"
          && [[$next getNet] getSigType] eq "SIGNAL"} {
        lappend found {*}[port_registers [$next getNet] $direction $left]
      }
    }
  }
  return $found
}

set placed {}
set count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(hdr|desc|tok|txd)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set registers [port_registers $net $direction 0]
  if {![llength $registers]} {
    set registers [port_registers $net $direction 2]
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
  set west [expr {[$pin xMin] < [$core xMin]}]
  set x [expr {$west ? [$core xMin] + $inset : [$core xMax] - $inset}]
  foreach inst [lsort -unique $registers] {
    if {[dict exists $placed $inst]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {!$west} {
      set x [expr {$x - $width}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set placed $inst 1
    incr count
    if {$west} {
      set x [expr {$x + $width}]
    }
  }
}
utl::info FLW 941 "$count stream port registers fixed beside their pins for global placement"
