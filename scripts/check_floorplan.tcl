# Floorplan and scan rules on a placed or routed psch database: openroad -exit scripts/check_floorplan.tcl, with PLACED set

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

source [file join [file dirname [file normalize [info script]]] netlist_procs.tcl]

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
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in the flow settings"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], expected $expected"
  } else {
    pass "$name $expected"
  }
}

# The global router reads its layer ranges from the database, where the floorplan's FASTROUTE_TCL
# wrote them, so a setting that never reached the floorplan shows here.
set tech [ord::get_db_tech]
foreach {kind low high expected} [list signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer] {M2 M7} \
    clock [$block getMinLayerForClock] [$block getMaxLayerForClock] {M5 M7}] {
  set names [lmap level [list $low $high] {
    set layer [expr {$level > 0 ? [$tech findRoutingLayer $level] : "NULL"}]
    expr {$layer eq "NULL" ? "unset" : [$layer getName]}
  }]
  if {$names ne $expected} {
    fail "the database routes $kind nets on [join $names { to }], expected [join $expected { to }]"
  } else {
    pass "the database routes $kind nets on [join $expected { to }]"
  }
}

# outline: the die and core frozen with the RTL, in um
set frozen_die {0 0 197.586 133.380}
set frozen_core {2.160 2.160 195.426 131.220}
foreach {name box expected} [list die $die $frozen_die core $core $frozen_core] {
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value $expected {expr {round($value * $dbu)}}]
  if {$actual ne $wanted} {
    fail [format "%s is %s um, expected the frozen %s um" $name \
      [lmap value $actual {format %.3f [expr {double($value) / $dbu}]}] $expected]
  } else {
    pass "$name at the frozen outline $expected um"
  }
}

# utilization, macros included. The frozen outline holds the netlist of the freeze at 52%, so a later
# netlist may fill it more, but one below 51% has lost logic. Placed, it stays within 10 points of 52%.
set target 52.0
set floorplan [file join [file dirname $placed] 2_floorplan.odb]
if {[file exists $floorplan]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start [utilization [[$start_db getChip] getBlock]]
  if {$start < $target - 1.0} {
    fail [format "floorplan utilization %.1f%%, at least %.0f%% expected in the frozen outline" $start [expr {$target - 1}]]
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

# scan chains
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [is_register $master]}]
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters. Hold buffers
# and port buffers sit on the links, and a flop's QN also feeds its logic, which is not followed.
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_failures $failures
set core_chains 8
set chain_count [expr {$core_chains + 1}]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "scan chain $chain: [llength $flops] flops from scan_in, then [llength $next] scan inputs or ports where one is expected"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends at $item"
      }
      break
    }
    if {[dict exists $on_chain $item]} {
      fail "scan chain $chain reaches [$item getName] a second time"
      break
    }
    dict set on_chain $item $chain
    lappend flops $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "scan chain $chain stops at [$item getName], whose QN is unconnected"
      break
    }
  }
  lappend lengths [llength $flops]

  # one clock a chain: clk on chains 0 to 7, token_clk on chain 8
  set wanted [expr {$chain < $core_chains ? "clk" : "token_clk"}]
  set wrong_clock 0
  set wrong_enable 0
  foreach inst $flops {
    if {[port_behind [$inst findITerm CLK] 1] ne $wanted} {
      incr wrong_clock
    }
    if {[port_behind [$inst findITerm SE] 0] ne "scan_en"} {
      incr wrong_enable
    }
  }
  if {$wrong_clock} {
    fail "scan chain $chain has $wrong_clock flops not clocked by $wanted"
  }
  if {$wrong_enable} {
    fail "scan chain $chain has $wrong_enable flops whose SE does not come from scan_en"
  }
}

# full scan: every flop is on a chain, but for the reset synchronizers, which have asynchronous set and reset
set off_chain 0
set synchronizer_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_register $master]} {
    continue
  }
  if {[is_scan_flop $master]} {
    if {![dict exists $on_chain $inst]} {
      incr off_chain
    }
  } elseif {[$master findMTerm SETN] ne "NULL" && [$master findMTerm RESETN] ne "NULL"} {
    incr synchronizer_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan input: [join [lrange $plain_flops 0 4] {, }]"
}
if {$off_chain} {
  fail "$off_chain scan flops are on no chain"
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
  fail "clk chains hold $shortest to $longest flops, more than one apart"
}
if {[lindex $lengths end] == 0} {
  fail "the token_clk chain is empty"
}
if {$failures == $chain_failures} {
  pass [format "%d scan chains of %s flops, %d synchronizer flops left out" $chain_count [join $lengths " "] $synchronizer_flops]
}

# supplies: follow-pin rails on M1 and M2, straps on M5 to M9, block pins on M9. Patches on M3 and M4
# belong to the via stacks from the rails up to the M5 straps.
set supply_layers {FOLLOWPIN {M1 M2} STRIPE {M5 M6 M7 M8 M9} DRCFILL {M3 M4}}
set supply_failures $failures
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend supplies [$net getSigType]
  set found [dict create]
  set straps [dict create M5 {} M6 {} M7 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set shape [$box getWireShapeType]
      set layer [[$box getTechLayer] getName]
      dict incr found "$shape $layer"
      if {$shape eq "STRIPE" && [dict exists $straps $layer]} {
        dict lappend straps $layer $box
      }
    }
  }
  dict for {key count} $found {
    lassign $key shape layer
    if {![dict exists $supply_layers $shape] || $layer ni [dict get $supply_layers $shape]} {
      fail "supply net $name has $count $shape shapes on $layer"
    }
  }
  foreach shape {FOLLOWPIN STRIPE} {
    foreach layer [dict get $supply_layers $shape] {
      if {![dict exists $found "$shape $layer"]} {
        fail "supply net $name has no $shape on $layer"
      }
    }
  }

  set pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  }
  if {!$pins} {
    fail "supply net $name has no block pin"
  }

  # straps over each macro, down to its M4 supply pins
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    dict for {layer boxes} $straps {
      set over 0
      foreach box $boxes {
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          incr over
        }
      }
      if {!$over} {
        fail "no $name strap on $layer over [$inst getName]"
      }
    }
  }
}
if {"POWER" ni $supplies || "GROUND" ni $supplies} {
  fail "the design lacks a power or a ground net"
}
if {$failures == $supply_failures} {
  pass "supply rails on M1 and M2, straps on M5 to M9 and over every macro, pins on M9"
}

# Signal wires run on M2 to M7. M1 is used only where a via or patch lands on a pin of the net's
# own cells, and the via's enclosure may stand out of the pin by a few nm, so pins count a track wider.
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set reach [expr {round(0.036 * $dbu)}]
set routed 0
set pin_access 0
set above {}
set below {}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set pin_boxes ""
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
      } else {
        set bottom [[$shape getTechLayer] getRoutingLevel]
        set top $bottom
      }
      if {$top > $highest} {
        dict set above [$net getName] 1
      }
      if {$bottom >= $lowest} {
        continue
      }
      if {$pin_boxes eq ""} {
        set pin_boxes {}
        foreach iterm [$net getITerms] {
          set box [$iterm getBBox]
          lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
      set box [$shape getBox]
      set at_pin 0
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set at_pin 1
          break
        }
      }
      if {$at_pin} {
        incr pin_access
      } else {
        dict set below [$net getName] 1
      }
    }
  }
}
if {$routed == 0} {
  puts "note: no routed wires, so signal layers are held to the flow settings only"
} else {
  if {[dict size $above]} {
    fail "[dict size $above] signal nets have wires above M7: [join [lrange [dict keys $above] 0 4] ", "]"
  }
  if {[dict size $below]} {
    fail "[dict size $below] signal nets run on M1 away from their pins: [join [lrange [dict keys $below] 0 4] ", "]"
  }
  if {![dict size $above] && ![dict size $below]} {
    pass "$routed routed signal nets on M2 to M7, M1 only in $pin_access pin accesses"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
