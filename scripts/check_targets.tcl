# Specification targets that sign-off does not measure, on a psch database named by PLACED

set failures 0
proc judge {target planned measured ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %-38s %-40s %s" [expr {$ok ? "PASS" : "FAIL"}] $target $planned $measured]
}

if {![info exists ::env(PLACED)] || ![file readable $::env(PLACED)]} {
  judge "database" "readable" "not measured: no database in PLACED" 0
  exit 1
}
read_db $::env(PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "targets of [$block getName] in $::env(PLACED)"

source [file join [file dirname [file normalize [info script]]] netlist_procs.tcl]

# starting utilization, from the floorplan database that the flow writes beside the final one
set floorplan [file join [file dirname $::env(PLACED)] 2_floorplan.odb]
if {[file readable $floorplan]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start [utilization [[$start_db getChip] getBlock]]
  judge "starting utilization" "at least 51% in the frozen outline" [format "%.1f%%" $start] [expr {$start >= 51.0}]
} else {
  judge "starting utilization" "at least 51% in the frozen outline" "not measured: no $floorplan" 0
}

# final utilization, from this database
set final [utilization $block]
judge "final utilization" "at most 62%" [format "%.1f%%" $final] [expr {$final <= 62.0}]

# outline, from the core and die boxes
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
judge "core aspect ratio" "1.5 to 1 within 2%" [format "%.3f (%.2f x %.2f um)" $core_ratio [um [$core dx]] [um [$core dy]]] \
  [expr {abs($core_ratio / 1.5 - 1) <= 0.02}]
judge "die aspect ratio" "1.5 to 1 within 2%" [format "%.3f (%.2f x %.2f um)" $die_ratio [um [$die dx]] [um [$die dy]]] \
  [expr {abs($die_ratio / 1.5 - 1) <= 0.02}]

# die margin of 8 rows on every side, from the boxes and the row height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set even 1
foreach margin $margins {
  if {$margin != 8 * $row_height} {
    set even 0
  }
}
judge "die margin (west, south, east, north)" [format "%.2f um on every side" [um [expr {8 * $row_height}]]] \
  [join [lmap margin $margins {format %.2f [um $margin]}] ", "] $even

# macros by master, from the instances
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
set wanted_kinds {fakeram_256x64 6 fakeregfile_128x64 4}
set found_kinds [lmap {name count} $wanted_kinds {
  expr {[dict exists $kinds $name] ? [dict get $kinds $name] : 0}
}]
set macro_total [::tcl::mathop::+ {*}[dict values $kinds]]
judge "SRAM macros" "6 fakeram_256x64, 4 fakeregfile_128x64" \
  "[lindex $found_kinds 0] and [lindex $found_kinds 1], $macro_total in all" \
  [expr {$found_kinds eq {6 4} && $macro_total == 10}]

# macro rows, from the macro boxes
set north_order {
  u_pull_queue.u_pq0.u_macro u_pull_queue.u_pq1.u_macro u_pull_queue.u_pq2.u_macro u_pull_queue.u_pq3.u_macro
  u_source_table.u_head.u_macro u_source_table.u_tail.u_macro u_arbiter.u_def0.u_macro u_arbiter.u_def1.u_macro
}
set south_order {u_tx_queue.u_txq0.u_macro u_tx_queue.u_txq1.u_macro}
set boxes [dict create]
foreach name [concat $north_order $south_order] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set boxes $name [$inst getBBox]
  }
}
if {[dict size $boxes] == 10} {
  set ordered 1
  foreach row [list $north_order $south_order] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      if {[[dict get $boxes [lindex $row $index]] xMin] < [[dict get $boxes [lindex $row $index-1]] xMax]} {
        set ordered 0
      }
    }
  }
  judge "macro order, west to east" "PQ0-3 HEAD TAIL DEF0 DEF1, TXQ0 TXQ1" [expr {$ordered ? "as planned" : "out of order"}] $ordered

  set inset [um [expr {[[dict get $boxes [lindex $north_order 0]] xMin] - [$core xMin]}]]
  judge "PQ row from the west core edge" "25 um within 1 um" [format "%.2f um" $inset] [expr {abs($inset - 25.0) <= 1.0}]

  set pair_span [expr {[[dict get $boxes [lindex $south_order 0]] xMin] + [[dict get $boxes [lindex $south_order 1]] xMax]}]
  set offset [um [expr {($pair_span - [$core xMin] - [$core xMax]) / 2.0}]]
  judge "TXQ pair from the core middle" "within 1 um" [format "%.2f um" [expr {round($offset * 100) / 100.0}]] [expr {abs($offset) <= 1.0}]

  # The header pins need 39 um at their 0.3 um pitch, so the corridor between the rows must hold 40.
  set corridor_bottom [tcl::mathfunc::max {*}[lmap name $south_order {[dict get $boxes $name] yMax}]]
  set corridor_top [tcl::mathfunc::min {*}[lmap name $north_order {[dict get $boxes $name] yMin}]]
  set corridor [um [expr {$corridor_top - $corridor_bottom}]]
  judge "corridor between the macro rows" "at least 40 um" [format "%.2f um" $corridor] [expr {$corridor >= 40.0}]

  # header and token pins, from the block pins
  set outside {}
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![regexp {^(hdr|tok)_} [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
    if {$y < $corridor_bottom || $y > $corridor_top} {
      lappend outside [$bterm getName]
    }
  }
  if {$low eq ""} {
    judge "hdr and tok pins in the corridor" "all of them" "not measured: no hdr or tok pin" 0
  } else {
    judge "hdr and tok pins in the corridor" [format "%.1f to %.1f um" [um $corridor_bottom] [um $corridor_top]] \
      [format "%.1f to %.1f um, %d outside" [um $low] [um $high] [llength $outside]] [expr {[llength $outside] == 0}]
  }
} else {
  judge "macro rows" "ten macros by name" "not measured: [dict size $boxes] found" 0
}

# clock pins in the middle fifth of their edges, from the block pins
foreach {port edge} {clk south token_clk north} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    judge "$port pin" "middle of the $edge edge" "not measured: no pin" 0
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set along [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
  set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
  judge "$port pin" "$edge edge, 0.4 to 0.6 along" [format "%s edge, %.3f along" [expr {$on_edge ? $edge : "off the"}] $along] \
    [expr {$on_edge && $along >= 0.4 && $along <= 0.6}]
}

# clock trees, from the nets: each clock is followed from its port through buffers, inverters and
# clock gates, and every other pin that it reaches is a sink
set tree_masters [dict create]
set gates {}
foreach port {clk token_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        dict lappend tree_masters [$master getName] [$inst getName]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# The tree is built from the three LVT buffers that the flow hands the tree builder, and the SRAM clock
# buffers are the largest of them.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set other_cells {}
set tree_count 0
dict for {name instances} $tree_masters {
  incr tree_count [llength $instances]
  if {$name ni $tree_cells} {
    lappend other_cells [list $name [llength $instances]]
  }
}
set other_cells [lmap entry [lsort -integer -decreasing -index 1 $other_cells] {join $entry " "}]
if {$tree_count == 0} {
  judge "clock tree cells" "BUFx4, x8, x12 LVT only" "not measured: no clock tree" 0
} else {
  judge "clock tree cells" "BUFx4, x8, x12 LVT only" \
    [format "%d cells%s" $tree_count [expr {[llength $other_cells] ? ", other kinds: [join $other_cells {, }]" : ""}]] \
    [expr {[llength $other_cells] == 0}]
}

# clock gates' test enables, from the nets
set stray_gates 0
foreach inst $gates {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [port_behind $enable] ne "scan_en"} {
    incr stray_gates
  }
}
if {[llength $gates]} {
  judge "clock gate test enables" "all on scan_en" "[llength $gates] gates, $stray_gates not on scan_en" [expr {$stray_gates == 0}]
} else {
  judge "clock gate test enables" "all on scan_en" "not measured: no clock gate on a clock tree" 0
}

# SRAM clock pins, from the nets: each must be driven by a buffer on clk whose input net is a net of the
# register tree, one from which registers are reached through buffers and clock gates. A tree of the
# macros' own would reach none.
proc reaches_registers {net skip} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $skip} {
        continue
      }
      set master [$inst getMaster]
      if {[is_register $master]} {
        return 1
      }
      if {[is_repeater $master] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set sram_pins 0
set off_tree {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    incr sram_pins
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    set on_tree 0
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [port_behind $driver] eq "clk"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_registers [$input getNet] [$driver getInst]]} {
          set on_tree 1
        }
      }
    }
    if {!$on_tree} {
      lappend off_tree "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$sram_pins == 0} {
  judge "SRAM clock pins on the register tree" "all, on clk" "not measured: no macro clock pin" 0
} else {
  judge "SRAM clock pins on the register tree" "all, on clk" \
    "$sram_pins pins, [llength $off_tree] off[expr {[llength $off_tree] ? " ([join [lrange $off_tree 0 2] {, }])" : ""}]" \
    [expr {[llength $off_tree] == 0}]
}

# scan chains, from the nets: scan_in to scan_out through scan inputs, buffers and inverters
proc scan_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater [$inst getMaster]]} {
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

set lengths {}
set whole 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end eq "scan_out\[$chain\]"} {
    incr whole
  }
}
judge "scan chains" "9, scan_in to scan_out" "[llength $lengths] ports, $whole whole" \
  [expr {[llength $lengths] == 9 && $whole == 9}]
if {[llength $lengths] == 9} {
  set core_lengths [lrange $lengths 0 7]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  judge "clk chain balance" "within one flop" "$shortest to $longest flops" [expr {$whole == 9 && $longest - $shortest <= 1}]
} else {
  judge "clk chain balance" "within one flop" "not measured: [llength $lengths] chains" 0
}

if {$failures} {
  puts "check_targets: $failures failures"
  exit 1
}
puts "check_targets: passed"
