# Electrical repairs that the flow's hooks and the ECO stage share: a buffer at each port that meets
# logic directly, and clock leaf nets split where their sinks lie far apart.

proc psch_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first name base_N for which neither a cell base_N nor a net base_N_net exists. The ECO splits
# leaves again on a database whose tree step has split some already (run r7), and odb returns NULL
# for a name that is taken.
proc psch_free_name {block base} {
  set number 0
  while {[$block findInst ${base}_$number] ne "NULL" || [$block findNet ${base}_${number}_net] ne "NULL"} {
    incr number
  }
  return ${base}_$number
}

# Approved buffers and ties, by the kit's names.
proc psch_is_buffer {master} { string match BUFx* [$master getName] }
proc psch_is_tie {master} { string match TIE* [$master getName] }

# A place for a new cell at (x, y) in DBU, kept inside the core; the legalizer moves it to a site.
proc psch_place_new {block inst x y} {
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Each signal port whose net reaches anything but one buffer (or only tie cells) gets a buffer of its
# own at the port's pin. Clock ports are the tree's. The scan ports that the chains take over after
# the flow's buffer_ports are the usual case. scan_en is another where the flow held it by case
# analysis, as on run r3, since buffer_ports skips such inputs.
proc psch_buffer_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "buffer master $master_name is missing"
  }
  # Clock ports are known by the SDC's clocks, since before the tree their nets are plain signals.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set ties [llength [lmap iterm $iterms { if {[psch_is_tie [[$iterm getInst] getMaster]]} { set iterm } else continue }]]
    if {$ties == [llength $iterms]} continue
    if {[llength $iterms] == 1 && [psch_is_buffer [[[lindex $iterms 0] getInst] getMaster]]} continue

    set key [string map {[ _ ] _} [$bterm getName]]
    set inst [odb::dbInst_create $block $master psch_port_buffer_$key]
    set inner [odb::dbNet_create $block psch_port_net_$key]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      set box [$block getCoreArea]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    psch_place_new $block $inst $x $y
    lappend buffered [$bterm getName]
  }
  global_connect
  puts "psch_buffer_ports: [llength $buffered] ports buffered: $buffered"
  return $buffered
}

# Worst slew at a pin over both edges, in the library's time unit, at the analysis corner.
proc psch_pin_slew {pin} {
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew $edge max])}]
    }
  }
  return $worst
}

# Clock leaf nets, each a buffer driving register clock pins only, get new buffers near their sinks
# where a sink's slew passes slew_limit (seconds) or the net's half perimeter, driver included, passes
# hpwl_limit (um). Sinks that lie within 30 um (half perimeter) get one buffer at their centre; wider
# ones are halved along their longer side, each half behind a buffer of its own. The old leaf buffer
# drives the new ones, so every sink of the net gains the same stage. On run r3 the tree builder had
# left some leaf buffers 60 um from their sinks, which then saw up to 97 ps of slew.
proc psch_split_clock_leaves {block master_name slew_limit hpwl_limit} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "buffer master $master_name is missing"
  }
  set dbu [$block getDbUnitsPerMicron]
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set slew [psch_pin_slew $pin]
    set name [$net getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }

  set split 0
  set added 0
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver [psch_output_iterm $net]
    if {$driver eq "" || ![psch_is_buffer [[$driver getInst] getMaster]]} continue
    set sinks {}
    set ok 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
        set ok 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$ok || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {double($width + $height) / $dbu}]
    lassign [$driver getAvgXY] found dx dy
    lappend xs $dx
    lappend ys $dy
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$slew <= $slew_limit && $hpwl <= $hpwl_limit} continue

    if {$spread <= 30 || [llength $sinks] < 4} {
      set groups [list $sinks]
    } else {
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -real -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set index 0
    foreach group $groups {
      set key [psch_free_name $block psch_leaf_split]
      set inst [odb::dbInst_create $block $master $key]
      set leaf [odb::dbNet_create $block ${key}_net]
      $leaf setSigType CLOCK
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $leaf
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $leaf
      psch_place_new $block $inst [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      incr index
      incr added
    }
    puts [format "psch_split_clock_leaves: %s, %d sinks in %d groups, %.1f um half perimeter (sinks %.1f), worst slew %.1f ps" \
      $name [llength $sinks] [llength $groups] $hpwl $spread [expr {$slew * 1e12}]]
    incr split
  }
  global_connect
  puts "psch_split_clock_leaves: $split leaf nets, $added buffers added"
  return $split
}

# A buffer tree for a net of many loads, built by place without timing: the loads are halved along
# the longer side of their box until each group has at most max_fanout, each group gets a buffer at
# its centre, and the buffers' inputs are grouped the same way at the next level, until the driver
# has at most max_fanout loads. masters names the buffer of each level from the leaves up; the last
# serves every higher level. It gives scan_en its first tree in the ECO, where repair_design alone
# ran past half an hour on that net. The tree is not timed here: repair_design mends it afterwards,
# and the ECO then checks the shift mode's hold on it.
proc psch_group_by_place {items max_fanout} {
  if {[llength $items] <= $max_fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [psch_group_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [psch_group_by_place [lrange $sorted $half end] $max_fanout]]
}

proc psch_buffer_tree {block net_name masters max_fanout} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "net $net_name is missing"
  }
  set driver [psch_output_iterm $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set key [string map {[ _ ] _} $net_name]
  set level 0
  set total 0
  while {[llength $loads] > $max_fanout} {
    set master_name [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 953 "buffer master $master_name is missing"
    }
    set next {}
    set index 0
    foreach group [psch_group_by_place $loads $max_fanout] {
      set name "psch_tree_${key}_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $leaf
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      [$inst findITerm Y] connect $leaf
      [$inst findITerm A] connect $net
      psch_place_new $block $inst $x $y
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    puts "psch_buffer_tree: $net_name level $level, $index $master_name for [llength $loads] loads"
    incr total $index
    set loads $next
    incr level
  }
  global_connect
  return $total
}

# Mean place of a list of timer pins, in DBU, as {x y}.
proc psch_pins_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  return [list [expr {$x / double($count)}] [expr {$y / double($count)}]]
}

# Signal nets on which a pin's slew passes threshold (ps, the libraries' unit) by the parasitics that
# the timer holds get a buffer for their slow loads, half way between the driver and those loads'
# centre, so that each of the two wires is about half as long. repair_design leaves such nets as they
# are after detailed routing: on r17 the net of place8530, a BUFx3 driving 11 loads over 58 um, read
# 334 to 342 ps at eight loads by extraction, and repair_design found four such nets in the ECO and
# changed none, since its own wire estimate puts them under the limit. The ECO's setup repair runs
# without buffer removal, so that it may size these buffers but not take them out again. Clock nets
# are the tree's. Returns the number of nets split.
proc psch_split_slow_nets {block master_name threshold} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "buffer master $master_name is missing"
  }
  set dbu [$block getDbUnitsPerMicron]
  # slow pins by net: {pin slew} of each
  set by_net {}
  set count_slow 0
  set started [clock seconds]
  foreach pin [get_pins -hierarchical *] {
    # psch_pin_slew gives seconds
    set slew [expr {[psch_pin_slew $pin] * 1e12}]
    if {$slew <= $threshold} continue
    incr count_slow
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict lappend by_net [$net getName] [list $pin $slew]
  }
  puts "psch_split_slow_nets: [dict size $by_net] signal nets with $count_slow pins above [format %.1f $threshold] ps, read in [expr {[clock seconds] - $started}] s"
  set split 0
  dict for {net_name entries} $by_net {
    set net [$block findNet $net_name]
    set sta_net [get_nets -of_objects [lindex $entries 0 0]]
    set driver [psch_output_iterm $net]
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found dx dy
    } elseif {[llength [$net getBTerms]]} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
    } else {
      continue
    }
    # the slow loads; a slow driver pin makes every load slow
    set loads {}
    set worst 0
    foreach entry $entries {
      lassign $entry pin slew
      set worst [expr {max($worst, $slew)}]
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      } else {
        set loads [get_pins -of_objects $sta_net -filter "direction==input"]
        break
      }
    }
    if {![llength $loads]} continue
    lassign [psch_pins_centre $loads] cx cy
    set count [llength $loads]
    set total [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set x [expr {($dx + $cx) / 2.0}]
    set y [expr {($dy + $cy) / 2.0}]
    # built by hand as in psch_split_clock_leaves: insert_buffer ended the session with signal 8 in
    # Opendp::pointOffMacro, legalizing its buffer in a session that has not placed (r17's ECO)
    set key [psch_free_name $block psch_slew]
    set inst [odb::dbInst_create $block $master $key]
    set leaf [odb::dbNet_create $block ${key}_net]
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leaf
    psch_place_new $block $inst $x $y
    puts [format "psch_split_slow_nets: %s, %d of %d loads behind a buffer at (%.1f, %.1f) um, worst slew %.1f ps" \
      $net_name $count $total [expr {$x / $dbu}] [expr {$y / $dbu}] $worst]
    incr split
  }
  global_connect
  puts "psch_split_slow_nets: $split nets split, $count_slow pins above [format %.1f $threshold] ps"
  return $split
}
