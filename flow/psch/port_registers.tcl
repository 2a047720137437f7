# stream port registers held in strips along their pins

# Each west and east stream has its input or output registers inside a strip of the core along
# the edge, beside its pins, so that the neighbour's budget does not depend on where the rest of
# the unit lands. Registers are traced from the pins through buffers and inverters, and through up
# to two gates for ports such as valid and ready that pass a load enable first.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set depth [expr {round(10.0 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]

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

set strips {hdr west desc west tok east txd east}
foreach {stream edge} $strips {
  set low ""
  set high ""
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match "${stream}_*" [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set found [port_registers $net $direction 0]
    if {![llength $found]} {
      set found [port_registers $net $direction 2]
    }
    lappend registers {*}$found
  }
  set registers [lsort -unique $registers]

  if {$edge eq "west"} {
    set left [$core xMin]
    set right [expr {[$core xMin] + $depth}]
  } else {
    set left [expr {[$core xMax] - $depth}]
    set right [$core xMax]
  }
  set bottom [expr {max([$core yMin], $low - $margin)}]
  set top [expr {min([$core yMax], $high + $margin)}]
  set region [odb::dbRegion_create $block "${stream}_registers"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "${stream}_registers"]
  foreach inst $registers {
    $group addInst $inst
  }
  utl::info FLW 941 [format "%d %s registers held in %.1f x %.1f um at the %s edge" [llength $registers] $stream \
    [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}] $edge]
}
