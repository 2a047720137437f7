# scan chains stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ports of a chain's ends, clock input of a master
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "port $name is missing"
  }
  return [$bterm getNet]
}

proc scan_clock_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return $mterm
    }
  }
  return ""
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a pin through buffers, inverters and clock gates to an input port. A gate is
# followed through its clock input and a buffer or inverter through its only input, so the answer
# is the port, the number of inversions and the first gate passed (empty if none), or nothing
# where the net leads elsewhere.
proc scan_trace_to_port {iterm} {
  set inversions 0
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions $gate]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set clock_mterm [scan_clock_mterm $master]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$clock_mterm ne ""} {
      set next [$inst getITerm $clock_mterm]
      if {$gate eq ""} {
        set gate [$inst getName]
      }
    } elseif {[llength $inputs] == 1 && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set next [lindex $inputs 0]
      if {[$cell is_inverter]} {
        incr inversions
      }
    } else {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# The same walk, once for each net: the answer depends only on the pin's net. scan_en's net has
# over 8,000 loads before its tree, and the walk looks for its driver among them at every SE pin:
# without the cache the scan enable check took 121 s in CI's placement step, and 0.1 s with it.
set ::scan_source_of [dict create]
proc scan_source {iterm} {
  global scan_source_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {![dict exists $scan_source_of $net]} {
    dict set scan_source_of $net [scan_trace_to_port $iterm]
  }
  return [dict get $scan_source_of $net]
}

# sequential cells, their clocks and clock gates
set scan_flops {}
set left_out [dict create]
set clock_of [dict create]
set gate_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set clock_mterm [scan_clock_mterm $master]
  if {$clock_mterm eq ""} {
    continue
  }
  set gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          set gate 1
        }
      }
    }
  }
  if {$gate} {
    continue
  }
  set source [scan_source [$inst getITerm $clock_mterm]]
  if {$source eq {}} {
    utl::error FLW 941 "no clock port found behind [$inst getName]"
  }
  lassign $source clock_port inversions gate_name
  if {$inversions % 2} {
    utl::error FLW 942 "[$inst getName] is clocked by an inverted $clock_port"
  }
  dict set clock_of $inst $clock_port
  dict set gate_of $inst $gate_name
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    dict incr left_out [$master getName]
  }
}
dict for {master count} $left_out {
  utl::info FLW 943 "$count $master left out of the chains"
}

# scan enable
foreach inst $scan_flops {
  set source [scan_source [$inst findITerm SE]]
  if {[lrange $source 0 1] ne [list scan_en 0]} {
    utl::error FLW 944 "SE of [$inst getName] does not come from scan_en"
  }
}

# A flop that takes data from a register of another clock captures a crossing, such as the first
# stage of a synchronizer. No chain may end there, because scan_out would then be timed from it.
# We spread each clock's data forward through the logic up to the next registers.
set captures_crossing [dict create]
foreach clock [lsort -unique [dict values $clock_of]] {
  set pending {}
  dict for {inst inst_clock} $clock_of {
    if {$inst_clock eq $clock} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[dict exists $clock_of $inst]} {
        if {[dict get $clock_of $inst] ne $clock && [[$load getMTerm] getSigType] ne "CLOCK"} {
          dict set captures_crossing $inst 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Manhattan distance of two points in database units
proc scan_distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Serpentine through a set of flops: strips cut by x from west to east, run north and south in
# turn from the given direction. Strips 1.2 flop pitches wide gave the shortest chains.
proc scan_serpentine {entries parity direction dbu} {
  set x_values [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set y_values [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set x_min [lindex $x_values 0]
  set x_max [lindex $x_values end]
  set area [expr {double($x_max - $x_min + $dbu) * ([lindex $y_values end] - [lindex $y_values 0] + $dbu)}]
  set pitch [expr {1.2 * sqrt($area / [llength $entries])}]
  set ratio [expr {($x_max - $x_min) / $pitch}]
  if {$parity eq "even"} {
    set strips [expr {max(2, 2 * int(round($ratio / 2.0)))}]
  } else {
    set strips [expr {max(1, 2 * int(round(($ratio - 1) / 2.0)) + 1)}]
  }
  set width [expr {double($x_max - $x_min + 1) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach entry $entries {
      if {min($strips - 1, int(([lindex $entry 1] - $x_min) / $width)) == $strip} {
        lappend members $entry
      }
    }
    set north [expr {($strip % 2 == 0) == ($direction eq "north")}]
    lappend order {*}[lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] -index 2 $members]
  }
  return $order
}

# Chains by column and clock gate. The flops are cut by x into one column for each chain. In each
# column the flops without a gate come first, in an even number of strips from and back to the
# south edge. The flops of each gate then follow as one run, so the skew between gates after the
# tree meets the chain only where one run ends and the next begins. The runs go north through the
# column's west half and south through its east half, by their centre, each entered from the end
# nearest the flop before.
proc scan_order {flops sizes gate_of dbu} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set chains {}
  set start 0
  foreach size $sizes {
    set column [lrange $located $start [expr {$start + $size - 1}]]
    incr start $size
    set middle [expr {([lindex $column 0 1] + [lindex $column end 1]) / 2.0}]

    set groups [dict create]
    foreach entry $column {
      dict lappend groups [dict get $gate_of [lindex $entry 0]] $entry
    }
    set order {}
    if {[dict exists $groups ""]} {
      set order [scan_serpentine [dict get $groups ""] even north $dbu]
      dict unset groups ""
    }

    set west {}
    set east {}
    dict for {gate members} $groups {
      set x_sum 0.0
      set y_sum 0.0
      foreach entry $members {
        set x_sum [expr {$x_sum + [lindex $entry 1]}]
        set y_sum [expr {$y_sum + [lindex $entry 2]}]
      }
      set centre [list $gate [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
      if {[lindex $centre 1] < $middle} {
        lappend west $centre
      } else {
        lappend east $centre
      }
    }
    foreach centre [concat [lsort -real -increasing -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
      set members [dict get $groups [lindex $centre 0]]
      set best {}
      foreach direction {north south} {
        set forward [scan_serpentine $members odd $direction $dbu]
        foreach run [list $forward [lreverse $forward]] {
          set distance [expr {[llength $order] ? [scan_distance [lrange [lindex $order end] 1 2] [lrange [lindex $run 0] 1 2]] : 0}]
          if {$best eq {} || $distance < $shortest} {
            set best $run
            set shortest $distance
          }
        }
      }
      lappend order {*}$best
    }
    lappend chains [lmap entry $order {lindex $entry 0}]
  }
  return $chains
}

# chain sizes, within one flop
set core_flops {}
set token_flops {}
foreach inst $scan_flops {
  switch [dict get $clock_of $inst] {
    clk {lappend core_flops $inst}
    token_clk {lappend token_flops $inst}
    default {utl::error FLW 945 "[$inst getName] is clocked by [dict get $clock_of $inst]"}
  }
}
set core_chains 8
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend sizes [expr {[llength $core_flops] / $core_chains + ($chain < [llength $core_flops] % $core_chains)}]
}

# Columns go west to east to the chains in the order of their scan_in pins along the south edge.
set by_pin {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend by_pin [list $chain [lindex [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1]]
}
set columns [scan_order $core_flops $sizes $gate_of $dbu]
set chains [lrepeat [expr {$core_chains + 1}] {}]
foreach entry [lsort -integer -index 1 $by_pin] column $columns {
  lset chains [lindex $entry 0] $column
}
lset chains $core_chains [lindex [scan_order $token_flops [list [llength $token_flops]] $gate_of $dbu] 0]

# chain ends off crossings
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set order [lindex $chains $chain]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![dict exists $captures_crossing [lindex $order $position]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 946 "every flop of chain $chain captures a crossing"
  }
  if {$position < [llength $order] - 1} {
    set last [lindex $order end]
    lset order end [lindex $order $position]
    lset order $position $last
    lset chains $chain $order
  }
}

# A buffer or tie left without loads by the stitching is removed with its input net's own
# orphans, since the placer's buffering of the placeholder SI loads is no longer needed.
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set tie [string match CORE_TIE* [[$inst getMaster] getType]]
    if {!$tie && ($cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter]))} {
      return
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain position instance"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  set position 0
  set location [lrange [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1 2]
  set wire 0
  set runs 0
  set group none
  foreach inst [lindex $chains $chain] {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr wire [scan_distance $location $centre]
    set location $centre
    if {[dict get $gate_of $inst] ne $group} {
      set group [dict get $gate_of $inst]
      incr runs
    }

    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$old_net ne "NULL"} {
      scan_prune $old_net
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # the last QN takes over scan_out from its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  incr wire [scan_distance $location [lrange [$port getFirstPinLocation] 1 2]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match CORE_TIE* [[$inst getMaster] getType]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  if {[llength [$previous getBTerms]] == 1} {
    $previous rename "scan_out\[$chain\]"
  }
  set gates [llength [lsort -unique [lmap inst [lindex $chains $chain] {dict get $gate_of $inst}]]]
  utl::info FLW 947 [format "scan chain %d: %d flops on %s, %d clock groups in %d runs, %.0f um" $chain \
    [llength [lindex $chains $chain]] [dict get $clock_of [lindex $chains $chain 0]] $gates $runs [expr {double($wire) / $dbu}]]
}
close $chain_file

# The chains take over scan_in[8] and the scan_out ports after the flow's buffer_ports, and scan_en
# reaches every SE pin: each gets a buffer at its pin, and repair_design then builds scan_en's tree.
source $::env(PSCH_FLOW)/electrical.tcl
psch_buffer_ports $block BUFx2_ASAP7_75t_R
