# After the clock tree: each SRAM's clock pins hang on the register tree.
#
# The tree's leaves do not all arrive together, and an SRAM's 25 fF clock pins on a leaf's own net
# would slow it. So each macro gets a clock buffer of its own beside its clock pins, fed from the
# input net of a leaf buffer of the register tree. The SRAMs need 50 ps of hold on every input, and
# the registers that write them sit behind clock gates, whose branches the tree balances only
# coarsely. So we aim each macro's clock a set lead before the median clock arrival of the
# registers that drive its inputs. A first tap is picked by the leaf's own arrival, with each
# micrometre from the macro's pins counted as a fraction of a picosecond. Then the taps predicted
# nearest the target, from what the wire and the buffer were measured to add, are tried one by one
# and the one measured nearest is kept. The buffer is the largest of the tree's approved clock
# buffers, since a register file's two clock pins load it with 50 fF.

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

# registers on ungated leaves of each clock, by the clock port above them: the clock pin's net is
# driven by a buffer of the tree, and buffers alone lead up to the port
proc psch_clock_leaves {} {
  set leaves [dict create]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
      }
    }
  }
  return $leaves
}

proc psch_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the net that a buffer's input hangs on
proc psch_input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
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

  set leaves [psch_clock_leaves]
  set medians [dict create]
  dict for {root values} $leaves {
    set arrivals {}
    foreach leaf $values {
      lappend arrivals [lindex $leaf 3]
    }
    dict set medians $root [psch_median $arrivals]
    utl::info FLW 956 "median register clock arrival of $root: [format %.1f [dict get $medians $root]] ps over [llength $arrivals] registers"
  }

  # Each macro gets a tap net of its own. On run r15 five macros hung on one delay buffer's net, so
  # each macro's pick moved the others' clocks, by up to 80 ps.
  set used [dict create]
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
    set leaf [psch_pick_leaf [dict get $leaves $clock_net] $target $x $y $distance_weight $used]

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
    dict set used [[psch_input_net $buffer] getName] $inst_name
    lappend hung [list $inst_name [lindex $iterms 0] $buffer $x $y $target $clock_net]
    incr count
  }

  # what the wire and the buffer add, measured, and each macro moved to the tap that lands nearest
  # its target
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry inst_name iterm buffer x y target clock_net
    psch_aim_buffer $inst_name $iterm $buffer $x $y $target [dict get $leaves $clock_net] $distance_weight used 3
  }
  foreach entry $hung {
    lassign $entry inst_name iterm buffer x y target clock_net
    set arrival [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] arrival_max_rise]
    utl::info FLW 955 "$inst_name: clock on [$buffer getName] from [[psch_input_net $buffer] getName], arriving at [format %.1f $arrival] ps against a target of [format %.1f $target] ps"
  }
  set ::psch_sram_clock_buffers $hung
  set ::psch_sram_clock_leaves $leaves
  return $count
}

# Try the tap nets whose predicted arrival lies nearest the target, measure each, and keep the best.
# The prediction is the leaf's register arrival plus what the present tap adds over its own leaves.
proc psch_aim_buffer {inst_name iterm buffer x y target leaves distance_weight used_name trials {max_error inf}} {
  upvar $used_name used
  set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
  set present [psch_input_net $buffer]
  set arrival [get_property $pin arrival_max_rise]
  set tap_arrivals {}
  foreach leaf $leaves {
    if {[psch_input_net [lindex $leaf 2]] eq $present} {
      lappend tap_arrivals [lindex $leaf 3]
    }
  }
  if {[llength $tap_arrivals] > 0} {
    set added [expr {$arrival - [psch_median $tap_arrivals]}]
  } else {
    set added 60.0
  }
  dict unset used [$present getName]

  # one candidate leaf per tap net
  set dbu [[ord::get_db_block] getDefUnits]
  set candidates [dict create]
  foreach leaf $leaves {
    lassign $leaf lx ly leaf_buffer leaf_arrival
    set tap [[psch_input_net $leaf_buffer] getName]
    if {[dict exists $used $tap]} {
      continue
    }
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set cost [expr {abs($leaf_arrival + $added - $target) + $distance_weight * $distance}]
    if {![dict exists $candidates $tap] || $cost < [lindex [dict get $candidates $tap] 0]} {
      dict set candidates $tap [list $cost $leaf_buffer]
    }
  }
  set ranked [lsort -real -index 0 [dict values $candidates]]

  set best_error [expr {abs($arrival - $target)}]
  set best_buffer ""
  foreach candidate [lrange $ranked 0 [expr {$trials - 1}]] {
    set leaf_buffer [lindex $candidate 1]
    psch_feed_buffer $buffer $leaf_buffer
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_buffer $leaf_buffer
    }
  }
  if {$best_buffer ne "" && $best_error < $max_error} {
    psch_feed_buffer $buffer $best_buffer
  } else {
    psch_connect_input $buffer $present
  }
  estimate_parasitics -placement
  dict set used [[psch_input_net $buffer] getName] $inst_name
}

proc psch_connect_input {buffer net} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

# After the first repair, each macro's clock is moved toward the side with more setup slack. The
# aim is half the difference of the worst slack at its inputs and from its outputs, at most the
# limit. The taps predicted nearest the aim are tried, and the one that gives the best of the two
# slacks, counted from the measured move, is kept if it gains more than a picosecond and moves the
# clock by no more than one and a half times the limit, because each picosecond later costs hold
# buffers at the inputs. On run r15 the pull queue banks had about 100 ps to spare on their read
# paths while the HEAD read into their write data failed by 96 ps after global routing. Hold at the
# inputs is left to the next repair.
proc psch_balance_sram_clocks {limit threshold distance_weight trials} {
  set moved 0
  set used [dict create]
  foreach entry $::psch_sram_clock_buffers {
    lassign $entry inst_name iterm buffer
    dict set used [[psch_input_net $buffer] getName] $inst_name
  }
  set dbu [[ord::get_db_block] getDefUnits]
  foreach entry $::psch_sram_clock_buffers {
    lassign $entry inst_name iterm buffer x y target clock_net
    set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    set inputs [get_pins $inst_name/* -filter "direction==input"]
    set clocks {}
    foreach clock_iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
      if {[[$clock_iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks [get_pins $inst_name/[[$clock_iterm getMTerm] getName]]
      }
    }
    set setup_in [get_property [find_timing_paths -to $inputs -path_delay max -group_path_count 1] slack]
    set setup_out [get_property [find_timing_paths -from $clocks -path_delay max -group_path_count 1] slack]
    set shift [expr {($setup_out - $setup_in) / 2.0}]
    set shift [expr {max(-$limit, min($limit, $shift))}]
    set arrival [get_property $pin arrival_max_rise]
    utl::info FLW 957 "$inst_name: setup [format %.1f $setup_in] ps at the inputs, [format %.1f $setup_out] ps from the outputs, clock at [format %.1f $arrival] ps"
    if {abs($shift) < $threshold} {
      continue
    }
    set aim [expr {$arrival + $shift}]

    # what the present tap adds over the registers on its own leaves
    set present [psch_input_net $buffer]
    set tap_arrivals {}
    set leaves [dict get $::psch_sram_clock_leaves $clock_net]
    foreach leaf $leaves {
      if {[psch_input_net [lindex $leaf 2]] eq $present} {
        lappend tap_arrivals [lindex $leaf 3]
      }
    }
    if {[llength $tap_arrivals] > 0} {
      set added [expr {$arrival - [psch_median $tap_arrivals]}]
    } else {
      set added 60.0
    }

    # one candidate leaf per free tap net, nearest the aim first
    set candidates [dict create]
    foreach leaf $leaves {
      lassign $leaf lx ly leaf_buffer leaf_arrival
      set tap [[psch_input_net $leaf_buffer] getName]
      if {[dict exists $used $tap]} {
        continue
      }
      set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
      set cost [expr {abs($leaf_arrival + $added - $aim) + $distance_weight * $distance}]
      if {![dict exists $candidates $tap] || $cost < [lindex [dict get $candidates $tap] 0]} {
        dict set candidates $tap [list $cost $leaf_buffer]
      }
    }
    set best_score [expr {min($setup_in, $setup_out) + 1.0}]
    set best_buffer ""
    foreach candidate [lrange [lsort -real -index 0 [dict values $candidates]] 0 [expr {$trials - 1}]] {
      psch_feed_buffer $buffer [lindex $candidate 1]
      estimate_parasitics -placement
      set move [expr {[get_property $pin arrival_max_rise] - $arrival}]
      set score [expr {min($setup_in + $move, $setup_out - $move)}]
      if {$score > $best_score && abs($move) <= 1.5 * $limit} {
        set best_score $score
        set best_buffer [lindex $candidate 1]
      }
    }
    if {$best_buffer eq ""} {
      psch_connect_input $buffer $present
      estimate_parasitics -placement
      utl::info FLW 958 "$inst_name: no tap of the $trials tried gains on [format %.1f $aim] ps, clock stays on [$present getName]"
      continue
    }
    psch_feed_buffer $buffer $best_buffer
    estimate_parasitics -placement
    dict unset used [$present getName]
    dict set used [[psch_input_net $buffer] getName] $inst_name
    utl::info FLW 958 "$inst_name: clock moved from [format %.1f $arrival] to [format %.1f [get_property $pin arrival_max_rise]] ps against an aim of [format %.1f $aim] ps, on [[psch_input_net $buffer] getName]"
    incr moved
  }
  return $moved
}

# the leaf whose arrival, less a fraction of a picosecond per micrometre, lies nearest the target
proc psch_pick_leaf {leaves target x y distance_weight used} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 0
  foreach leaf $leaves {
    lassign $leaf lx ly leaf_buffer arrival
    if {[dict exists $used [[psch_input_net $leaf_buffer] getName]]} {
      continue
    }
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
