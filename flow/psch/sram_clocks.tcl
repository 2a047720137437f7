# After the clock tree: each SRAM's clock pins hang on the register tree.
#
# The tree's leaves do not all arrive together, and an SRAM's 25 fF clock pins on a leaf's own net
# would slow it. So each macro gets a clock buffer of its own beside its clock pins, fed from the
# input net of a leaf buffer of the register tree. The SRAMs need 50 ps of hold on every input, and
# the registers that write them sit behind clock gates, whose branches the tree balances only
# coarsely. So we aim each macro's clock a set lead before the median clock arrival of the
# registers that drive its inputs. A leaf is picked by its own arrival, with each micrometre from
# the macro's pins counted as a fraction of a picosecond, then picked again twice from what the
# wire and the buffer were measured to add, and the best of the three is kept. The buffer is the
# largest of the tree's approved clock buffers, since a register file's two clock pins load it
# with 50 fF.

proc psch_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc psch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port above a leaf buffer, through buffers only; empty where a gate or another cell stands
proc psch_leaf_root {buffer} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    foreach bterm [$input getBTerms] {
      return [$bterm getName]
    }
    set driver [psch_driver $input]
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set buffer [$driver getInst]
  }
  return ""
}

proc psch_hang_sram_clocks {pins buffer_master distance_weight lead} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 952 "clock buffer $buffer_master is not in the libraries"
  }

  # group the recorded pins by macro
  set by_macro [dict create]
  foreach pin $pins {
    lassign $pin inst_name mterm_name net_name
    dict lappend by_macro $inst_name [list $mterm_name $net_name]
  }

  # registers on ungated leaves of each clock: the clock pin's net is driven by a buffer of the tree,
  # and buffers alone lead up to the clock port
  set leaves [dict create]
  set roots [dict create]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master getType] ne "CORE" || ![$inst_master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [psch_driver [$iterm getNet]]
      if {$driver eq ""} {
        continue
      }
      set leaf_buffer [$driver getInst]
      if {![string match "BUF*" [[$leaf_buffer getMaster] getName]]} {
        continue
      }
      if {![dict exists $roots $leaf_buffer]} {
        dict set roots $leaf_buffer [psch_leaf_root $leaf_buffer]
      }
      set root [dict get $roots $leaf_buffer]
      if {$root ne ""} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        dict lappend leaves $root [list {*}[psch_center [$inst getBBox]] $leaf_buffer $arrival]
        dict lappend arrivals $root $arrival
      }
    }
  }

  set medians [dict create]
  dict for {root values} $arrivals {
    set sorted [lsort -real $values]
    dict set medians $root [lindex $sorted [expr {[llength $sorted] / 2}]]
    utl::info FLW 956 "median register clock arrival of $root: [format %.1f [dict get $medians $root]] ps over [llength $sorted] registers"
  }

  set count 0
  set hung {}
  dict for {inst_name macro_pins} $by_macro {
    set macro [$block findInst $inst_name]
    set iterms {}
    set x 0
    set y 0
    foreach pin $macro_pins {
      set iterm [$macro findITerm [lindex $pin 0]]
      lappend iterms $iterm
      lassign [psch_center [$iterm getBBox]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set clock_net [lindex $macro_pins 0 1]
    if {![dict exists $leaves $clock_net]} {
      utl::error FLW 953 "no register on an ungated leaf of $clock_net for $inst_name"
    }
    set target [expr {[psch_writer_arrival $macro [dict get $medians $clock_net]] - $lead}]
    set leaf [psch_pick_leaf [dict get $leaves $clock_net] $target $x $y $distance_weight]

    # the macro's own clock buffer beside its clock pins
    set buffer [odb::dbInst_create $block $master "psch_sram_clkbuf_$count"]
    set net [odb::dbNet_create $block "psch_sram_clk_$count"]
    $net setSigType CLOCK
    if {$x <= [[$macro getBBox] xMin]} {
      set bx [expr {$x - [$master getWidth] - [$block getDefUnits]}]
    } else {
      set bx [expr {$x + [$block getDefUnits]}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    psch_feed_buffer $buffer [lindex $leaf 2]
    lappend hung [list $inst_name [lindex $iterms 0] $buffer $x $y $target $leaf $clock_net]
    incr count
  }

  # what the wire and the buffer add, measured, and the leaf picked again with it; best of three
  set best [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set next {}
    foreach entry $hung {
      lassign $entry inst_name iterm buffer x y target leaf clock_net
      set arrival [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      if {![dict exists $best $inst_name] || $error < [lindex [dict get $best $inst_name] 0]} {
        dict set best $inst_name [list $error $leaf $arrival]
      }
      set added [expr {$arrival - [lindex $leaf 3]}]
      set leaf [psch_pick_leaf [dict get $leaves $clock_net] [expr {$target - $added}] $x $y $distance_weight]
      if {$pass < 2} {
        psch_feed_buffer $buffer [lindex $leaf 2]
      }
      lappend next [list $inst_name $iterm $buffer $x $y $target $leaf $clock_net]
    }
    set hung $next
  }
  foreach entry $hung {
    lassign $entry inst_name iterm buffer x y target leaf clock_net
    lassign [dict get $best $inst_name] error leaf arrival
    psch_feed_buffer $buffer [lindex $leaf 2]
    utl::info FLW 955 "$inst_name: clock on [$buffer getName] from [[[$buffer findITerm A] getNet] getName], arriving at [format %.1f $arrival] ps against a target of [format %.1f $target] ps"
  }
  estimate_parasitics -placement
  return $count
}

# the leaf whose arrival, less a fraction of a picosecond per micrometre, lies nearest the target
proc psch_pick_leaf {leaves target x y distance_weight} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 0
  foreach leaf $leaves {
    lassign $leaf lx ly leaf_buffer arrival
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance_weight * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  return $best
}

# the buffer's input on the net that feeds the leaf buffer
proc psch_feed_buffer {buffer leaf_buffer} {
  set parent_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent_net [$iterm getNet]
    }
  }
  if {$parent_net eq ""} {
    utl::error FLW 954 "leaf buffer [$leaf_buffer getName] has no input net"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $parent_net
    }
  }
}

# median clock arrival of the registers that drive the macro's inputs, found by walking back through
# at most six levels of logic, or the fallback where none is found
proc psch_writer_arrival {macro fallback} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set arrivals {}
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [psch_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[$master isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne ""} {
              lappend arrivals $arrival
            }
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $arrivals] == 0} {
    return $fallback
  }
  set sorted [lsort -real $arrivals]
  utl::info FLW 959 "[$macro getName]: [llength $sorted] registers drive its inputs, median clock arrival [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] ps"
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
