# Floorplan rules on a placed psch database: openroad -exit scripts/check_floorplan.tcl, with PLACED set

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "pass: $message"
}

set root [expr {[info exists ::env(PSCH_ROOT)] ? $::env(PSCH_ROOT) : [pwd]}]
set placed $::env(PLACED)
if {![file exists $placed]} {
  puts "FAIL: no database at $placed"
  exit 1
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# flow settings
set settings {}
set file [open $root/flow/psch/config.mk]
while {[gets $file line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

# routing layers
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in the flow settings"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], expected $expected"
  } else {
    pass "$name $expected"
  }
}

# utilization: the floorplan at 52% of the core, macros included, and at most 10 points more once placed
proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / [$core area]}]
}

set target 52.0
set floorplan [file join [file dirname $placed] 2_floorplan.odb]
if {[file exists $floorplan]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start [utilization [[$start_db getChip] getBlock]]
  if {abs($start - $target) > 1.0} {
    fail [format "floorplan utilization %.1f%%, target %.0f%% within 1 point" $start $target]
  } else {
    pass [format "floorplan utilization %.1f%%" $start]
  }
} else {
  fail "no floorplan database beside the placed one ($floorplan)"
}
set now [utilization $block]
if {$now < $target - 1.0 || $now > $target + 10.0} {
  fail [format "placed utilization %.1f%%, expected %.0f%% to %.0f%%" $now [expr {$target - 1}] [expr {$target + 10}]]
} else {
  pass [format "placed utilization %.1f%%" $now]
}

# macros: orientation by name, flush with their core edge, fixed, with rows kept out around them
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set expected_macros {
  u_pull_queue.u_pq0.u_macro   MY north
  u_pull_queue.u_pq1.u_macro   R0 north
  u_pull_queue.u_pq2.u_macro   MY north
  u_pull_queue.u_pq3.u_macro   R0 north
  u_source_table.u_head.u_macro MY north
  u_source_table.u_tail.u_macro R0 north
  u_arbiter.u_def0.u_macro     MY north
  u_arbiter.u_def1.u_macro     R0 north
  u_tx_queue.u_txq0.u_macro    MY south
  u_tx_queue.u_txq1.u_macro    R0 south
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $expected_macros] / 3} {
  fail "$macro_count macros, expected [expr {[llength $expected_macros] / 3}]"
}
foreach {name orientation edge} $expected_macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$gap < 0 || $gap > [$block getDefUnits] * 0.05} {
    fail [format "%s is %.3f um off the %s core edge" $name [um $gap] $edge]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "$name lies outside the core"
  }
  set keep_left [expr {[$box xMin] - round($halo_x * $dbu)}]
  set keep_right [expr {[$box xMax] + round($halo_x * $dbu)}]
  set keep_bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
  set keep_top [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $keep_left && [$row_box xMin] < $keep_right
        && [$row_box yMax] > $keep_bottom && [$row_box yMin] < $keep_top} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }

  # the channel in front of the pins is kept partly free for hold buffers
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  set front [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage getMaxDensity] < 100 && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]
        && ($pins_west ? [$blockage_box xMax] == $front : [$blockage_box xMin] == $front)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no partial blockage in front of its pins"
  }
}
pass "$macro_count macros checked for orientation, edge, status and keep-outs"

# pin sides: hdr in the middle third of the west edge, desc in its lower third, tok and txd alike on the east
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

set sides {
  hdr_*       west  0.3333 0.6667
  desc_*      west  0.0    0.3333
  tok_*       east  0.3333 0.6667
  txd_*       east  0.0    0.3333
  token_clk   north 0.0    1.0
  token_rst_n north 0.0    1.0
  clk         south 0.0    1.0
  rst_n       south 0.0    1.0
  scan_*      south 0.0    1.0
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern side low high} $sides {
    if {[string match $pattern $name]} {
      set rule [list $side $low $high]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side rule"
    continue
  }
  lassign $rule side low high
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "pin $name is on $layer, outside M2 to M7"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
  }
  if {!$on_edge} {
    fail "pin $name is not on the $side edge"
  } elseif {$along < $low || $along > $high} {
    fail [format "pin %s at %.3f of the %s edge, expected %.3f to %.3f" $name $along $side $low $high]
  }
  dict set positions $name $y
  incr checked
}
pass "$checked pins checked for side and layer"

# bit 0 at the south end of each west and east bus
foreach bus {hdr_data desc_data tok_data txd_data} {
  set bit 1
  while {[dict exists $positions "$bus\[$bit\]"]} {
    set previous [expr {$bit - 1}]
    if {[dict get $positions "$bus\[$bit\]"] <= [dict get $positions "$bus\[$previous\]"]} {
      fail "$bus\[$bit\] is not north of $bus\[$previous\]"
      break
    }
    incr bit
  }
}
pass "bus bit order"

# stream ports: a register within 20 um (Manhattan, pin to cell centre), traced through buffers and
# inverters, or through up to two gates for ports such as valid and ready that pass a load enable first
proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc registers_at {net direction gates} {
  set found {}
  set wanted [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set other [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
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
    foreach next [$inst getITerms] {
      if {[[$next getMTerm] getIoType] eq $other && [$next getNet] ne "NULL"
          && [[$next getNet] getSigType] eq "SIGNAL"} {
        lappend found {*}[registers_at [$next getNet] $direction $left]
      }
    }
  }
  return $found
}

# an output held at a constant by a tie cell, through port buffers
proc tied_at {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {[is_repeater $master]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          return [tied_at [$input getNet]]
        }
      }
    }
  }
  return 0
}

set limit 20.0
set worst 0.0
set streams 0
set unused {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(hdr|desc|tok|txd)_} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unused $name
    continue
  }
  if {[tied_at $net]} {
    lappend unused $name
    continue
  }
  set box [pin_box $bterm]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set registers [registers_at $net $direction 0]
  if {![llength $registers]} {
    set registers [registers_at $net $direction 2]
  }
  if {![llength $registers]} {
    fail "stream port $name reaches no register within two gates"
    continue
  }
  set nearest ""
  foreach inst $registers {
    set cell [$inst getBBox]
    set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2.0 - $pin_y)}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $limit} {
    fail [format "stream port %s has its register %.1f um away, limit %.0f um" $name $nearest $limit]
  }
  incr streams
}
puts [format "checked: %d stream ports, farthest register %.1f um" $streams $worst]
if {[llength $unused]} {
  puts "note: [llength $unused] stream ports are unused or tied (bits that the formats ignore or hold at zero)"
}

puts "note: scan chains are not stitched yet, so no chain is checked"
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
