# outline, macros, pins and cells of a database as boxes in um, for picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind name box} {
  global dbu
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  } elseif {[$inst isPlaced] && [$master getType] eq "CORE"} {
    set unit top
    regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit
    puts $out [box_line cell $unit [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin [$bterm getName] $box]
    }
  }
}
close $out
