# abstract against the final database: outline, pins, obstructions and supply straps
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_lef $::env(VIEWS_DIR)/psch.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster psch]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "psch.lef holds no macro psch" }

proc box_text {layer box} {
  format "%s %d %d %d %d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set errors {}

# outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { lappend errors "die area starts at [$die xMin] [$die yMin], not at the origin" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend errors "psch.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] (dbu)"
}

# signal pins, shape by shape
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend errors "pin $name of the database has no pin in psch.lef"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend placed [box_text [[$box getTechLayer] getName] $box] }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend abstract [box_text [[$box getTechLayer] getName] $box] }
  }
  if {[lsort $placed] ne [lsort $abstract]} {
    lappend errors "pin $name is {$placed} in the database, {$abstract} in psch.lef"
  }
  incr pins
}

# supply: every M9 strap of VDD and VSS is a pin shape of its net
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend errors "supply $name has no pin in psch.lef"
    continue
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { dict set abstract [box_text [[$box getTechLayer] getName] $box] 1 }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {![dict exists $abstract [box_text M9 $box]]} {
        lappend errors "$name strap [box_text M9 $box] is no pin shape in psch.lef"
      }
      incr supply_shapes
    }
  }
}

# obstructions: M1 to M7 over the whole block, M8 over every strap, nothing on M9
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      if {$rect eq [list 0 0 [$die dx] [$die dy]]} { set whole 1 }
    }
  }
  if {!$whole} { lappend errors "psch.lef does not obstruct $layer over the whole block" }
}
if {[dict exists $obstructions M9]} { lappend errors "psch.lef obstructs M9, where the supply pins are" }
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      incr straps
      set covered 0
      if {[dict exists $obstructions M8]} {
        foreach rect [dict get $obstructions M8] {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} { set covered 1 }
        }
      }
      if {!$covered} { lappend errors "M8 strap of [$net getName] [box_text M8 $box] is not obstructed in psch.lef" }
    }
  }
}
puts "psch.lef against $::env(VIEWS_DB): $pins signal pins, $supply_shapes M9 supply shapes, $straps M8 straps"
if {[llength $errors]} {
  puts [join [lrange $errors 0 19] \n]
  error "psch.lef disagrees with the database ([llength $errors] differences)"
}
