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

# units by name
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}

# Flat synthesis names only registers, clock gates and macros, so the gates get their unit by
# tracing back from those through data inputs: each gate takes the unit of the nearest register
# or macro that it feeds. Clock pins and scan enables are not traced, so the clock tree and the
# scan enable's tree keep no unit.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "SE"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $unit_of $source] || [[$source getMaster] getType] ne "CORE"} continue
    dict set unit_of $source $unit
    lappend queue $source
  }
}

# The rest are grey: the clock tree, the scan enable's tree, and logic and buffers that feed only
# ports.
proc grey_kind {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  return other
}
set scan_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $unit_of $inst] || [dict exists $scan_tree $inst]} continue
    set inputs [llength [lmap pin [$inst getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]]
    if {$inputs != 1} continue
    dict set scan_tree $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  } elseif {[$inst isPlaced] && [$master getType] eq "CORE"} {
    if {[dict exists $unit_of $inst]} {
      set kind [dict get $unit_of $inst]
    } elseif {[dict exists $scan_tree $inst]} {
      set kind scan_tree
    } else {
      set kind [grey_kind $inst]
    }
    puts $out [box_line cell $kind [$inst getBBox]]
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
