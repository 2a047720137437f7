# ECO timing repair at both corners on a routed database, written out as a netlist and placement patch

source $::env(PSCH_FLOW)/eco/load.tcl
eco_constrain $::env(ECO_SPEF_DIR)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# On a routed database the repair estimates changed nets from the global routes that the database
# keeps as guides, and those don't always reach every pin (RSZ-0074). This session writes no
# database, so it drops the wires and routes globally afresh. global_route deletes every net's
# parasitics: on r7 the timer then read no wire capacitance at all, setup +87.4 ps and hold -48.8 ps
# against -5.9 and -3.2 ps by extraction, so the repair saw no setup path to mend, and the routed
# result read setup -54.25 ps. So the extraction is read again after it, the source is set by hand
# with no estimate, and the timer must then agree with the extracted figures of the database that it
# starts from. The nets that the repair changes are estimated from their global routes.
eco_route_globally $block
eco_read_parasitics $::env(ECO_SPEF_DIR)
eco_check_agreement $::env(ECO_FIGURES)

# master, place and signal connections of a cell
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets [$net getName] 1
}

source $::env(PSCH_FLOW)/electrical.tcl

# port buffers, scan_en's tree and clock leaf splits come in the first pass alone, and each round
# starts with repair_design
set round $::env(ECO_ROUND)


if {!$round} {
  # Electrical repairs first: a buffer at each port that meets logic, the scan enable's tree (the
  # functional SDC holds scan_en by case analysis, which keeps repair_design off its net), and
  # clock leaf nets split where a register clock pin's slew passes ECO_CLOCK_SLEW (ps).
  # The nets that these edits make are routed globally at once: repair_design, which estimates
  # from global routes here, crashed on a port buffer's net that had none (signal 11 in
  # getPinGridPositions). repair_design alone spent over half an hour on scan_en's 8,383 loads
  # without an end, so the scan enable gets a tree by place first, and repair_design then mends
  # the rest, with scan_en free so that it sees the tree. Only the shift mode times scan_en's
  # paths, and their hold is checked below.
  global_route -start_incremental
  psch_buffer_ports $block BUFx2_ASAP7_75t_R
  set port_net [[$block findBTerm scan_en] getNet]
  set scan_enable_net [$port_net getName]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] == 1 && [psch_is_buffer [[[lindex $port_loads 0] getInst] getMaster]]} {
    set scan_enable_net [[[[[lindex $port_loads 0] getInst] findITerm Y] getNet] getName]
  }
  psch_buffer_tree $block $scan_enable_net {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} 32
  global_route -end_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  psch_split_clock_leaves $block BUFx8_ASAP7_75t_L [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}] 1e9
  global_route -end_incremental
} else {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# Then the nets that the timer reads above the slew margin are split, in every pass (see
# psch_split_slow_nets). Unchanged nets are still timed from the extraction. The split must follow a
# repair_design: on r17's ECO, with the split ahead of any repair command, the next one stopped on
# EST-0104 (inconsistent parasitics state), in the first pass and in a round alike.
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit >= 1e29} {
  utl::error FLW 964 "no max slew limit is set"
}
global_route -start_incremental
psch_split_slow_nets $block BUFx4f_ASAP7_75t_R [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
global_route -end_incremental

# setup first, then hold with the setup margin kept. Buffer removal is left out, since it would undo
# the split above on the nets whose slew needs it. The split buffers are sized like any other cell: on
# r17's ECO, with them kept as they were (set_dont_touch), a BUFx4f of the split drove 16 loads on the
# worst path at 96 ps, which read -64.3 ps after routing.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
if {!$round} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}

# Rounds buffer each endpoint below the hold margin directly. repair_timing -hold can try a buffer
# on a net, take it out again and leave that net timed from its global route: on r9 a launching
# register's QN net, which the repair left as it was, read 7.0 fF against 3.9 fF by extraction, so
# its path read +11.0 ps in the repair and +2.8 ps after routing. A buffer right ahead of the
# endpoint leaves only its own short net and the endpoint's old net to the estimate. An endpoint
# whose setup slack could not take another buffer stops the session.
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $margin] {
    dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $misses
}

if {$round} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set setup_room [expr {$setup_margin + 20.0}]
  set passes 0
  set misses [hold_misses $hold_margin]
  while {[dict size $misses] && $passes < 3} {
    global_route -start_incremental
    dict for {name slack} $misses {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts [format "eco round: port %s hold %.1f ps, left to sign-off" $name $slack]
        continue
      }
      set setup [get_property $pin slack_max]
      puts [format "eco round: %s hold %.1f ps, setup %.1f ps" $name $slack $setup]
      if {$setup < $setup_room} {
        utl::error FLW 963 [format "round: %s has %.1f ps of setup, less than the %.1f ps a buffer needs" $name $setup $setup_room]
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set key [psch_free_name $block psch_hold]
      set inst [odb::dbInst_create $block $master $key]
      set load [odb::dbNet_create $block ${key}_net]
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $load
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $load
      psch_place_new $block $inst $x $y
    }
    global_connect
    global_route -end_incremental
    incr passes
    puts "eco round: pass $passes, [dict size $misses] endpoints below $hold_margin ps"
    set misses [hold_misses $hold_margin]
  }
  if {[dict size $misses]} {
    puts "eco round: [dict size $misses] endpoints still below $hold_margin ps after $passes passes"
  }
}
# Every pass, the first and each round, ends with an electrical repair, since the timing repairs
# above neither mend the slews, capacitances and fanouts that extraction found over their limits after
# the last routing nor are kept from making new ones. scan_en is free here, as in the shift mode, so
# that its tree is seen. The margins leave room for the changed nets, which are estimated from their
# global routes.
unset_case_analysis [get_ports scan_en]
puts "eco electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations before the electrical repair"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
puts "eco electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations after it"
set_case_analysis 0 [get_ports scan_en]
eco_report_slack $::env(ECO_ESTIMATE)

# shift mode's hold on scan_en
# The repair above runs in the functional mode, which holds scan_en at 0, yet the tree and
# repair_design have changed every path from scan_en to an SE pin, a scan flop's or a clock gate's.
# So the shift SDC is read over the functional one, which it sets again in full once scan_en is free,
# and each SE pin that misses ECO_HOLD_MARGIN gets a buffer ahead of it, for up to four rounds. The
# shift mode's setup on these paths has over 6 ns to spare.
unset_case_analysis [get_ports scan_en]
uplevel #0 [list source [file join $::env(PSCH_ROOT) constraints psch_shift.sdc]]
set_propagated_clock [all_clocks]

# {pin slack} of each scan_en endpoint below the margin
proc scan_enable_misses {margin} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    utl::error FLW 960 "shift mode: no timed path from scan_en"
  }
  set misses {}
  set worst {"" 1e30}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack < $margin} {
      dict set misses $pin $slack
    }
    if {$slack < [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slack]
    }
  }
  puts [format "eco shift hold: %d scan_en endpoints, %d below %s ps, worst %.1f ps at %s" \
    [llength $paths] [dict size $misses] $margin [lindex $worst 1] [lindex $worst 0]]
  return $misses
}

set dbu [$block getDbUnitsPerMicron]
set rounds 0
set misses [scan_enable_misses $hold_margin]
while {[dict size $misses] && $rounds < 4} {
  set loads {}
  foreach pin [dict keys $misses] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
      utl::error FLW 961 "shift mode: scan_en misses hold at [get_full_name $pin], which is no SE pin"
    }
    dict lappend loads [get_nets -of_objects $pin] $pin
  }
  global_route -start_incremental
  dict for {net pins} $loads {
    lassign [psch_pins_centre $pins] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pins -buffer_name psch_scan_hold_ \
      -net_name psch_scan_hold_net_ -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  global_route -end_incremental
  incr rounds
  puts "eco shift hold: round $rounds, [dict size $misses] SE pins on [dict size $loads] nets buffered"
  set misses [scan_enable_misses $hold_margin]
}
if {[dict size $misses]} {
  utl::error FLW 962 "shift mode: [dict size $misses] scan_en endpoints still miss hold after $rounds rounds"
}

# Unchanged cells are locked, so that the legalizer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# On r3 every pin that lost its access point in the ECO's detailed routing (DRT-1231, six pins in
# three attempts) lay within 0.9 to 4.3 um of a new BUFx4f of scan_en's tree, so those buffers are
# legalized with two sites of padding on each side. Not yet tried in a routed ECO.
set padded {}
foreach inst [get_cells -quiet {psch_tree_*}] {
  if {![dict exists $before [get_full_name $inst]]} {
    lappend padded $inst
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 2 -right 2
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The patch gives each new or changed cell in full, and each removed one by name.
set patch [open $::env(ECO_PATCH) w]
set changes [open $::env(ECO_CHANGES) w]
set counts {added 0 resized 0 moved 0 rewired 0 removed 0}
foreach net [$block getNets] {
  if {![dict exists $old_nets [$net getName]]} {
    puts $patch [list net [$net getName] [$net getSigType]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name]} {
    set kind added
  } else {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $now} continue
    if {[lindex $old 0] ne [lindex $now 0]} {
      set kind resized
    } elseif {[lrange $old 1 2] ne [lrange $now 1 2]} {
      set kind moved
    } else {
      set kind rewired
    }
  }
  dict incr counts $kind
  puts $changes "$kind $name [lindex $now 0]"
  puts $patch [list cell $name {*}$now]
}
foreach name [dict keys $before] {
  dict incr counts removed
  puts $changes "removed $name"
  puts $patch [list remove $name]
}
close $patch
close $changes
puts "ECO cells: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
