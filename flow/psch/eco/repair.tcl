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
# result read setup -54.25 ps. So the extraction is read again after it, the
# source is set by hand with no estimate, and the timer must then agree with the figures before the
# ECO. The nets that the repair changes are estimated from their global routes.
eco_route_globally $block
eco_read_parasitics $::env(ECO_SPEF_DIR)
eco_check_agreement $::env(ECO_WORK)/before.txt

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

# Electrical repairs first: a buffer at each port that meets logic, the scan enable's tree (the
# functional SDC holds scan_en by case analysis, which keeps repair_design off its net), and clock
# leaf nets split where a register clock pin's slew passes ECO_CLOCK_SLEW (ps).
# The nets that these edits make are routed globally at once: repair_design, which estimates from
# global routes here, crashed on a port buffer's net that had none (signal 11 in getPinGridPositions).
# repair_design alone spent over half an hour on scan_en's 8,383 loads without an end, so the scan
# enable gets a tree by place first (no mode times it: each holds scan_en constant), and
# repair_design then mends the rest, with scan_en free so that it sees the tree.
source $::env(PSCH_FLOW)/electrical.tcl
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
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
psch_split_clock_leaves $block BUFx8_ASAP7_75t_L [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}] 1e9
global_route -end_incremental

# setup first, then hold with the setup margin kept
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
eco_report_slack $::env(ECO_WORK)/estimate.txt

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
set padded [get_cells -quiet {psch_tree_*}]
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
