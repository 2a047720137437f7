# libraries of both corners and the routed database, for the ECO scripts

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

# One extraction serves both corners, since the kit has a single set of rules. Sign-off writes its
# SPEF with '|' as the divider when names hold a slash, so the reader takes the file's own divider.
proc eco_read_parasitics {folder} {
  foreach corner $::env(CORNERS) {
    set file [file join $folder $corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
  }
}

# Port budgets count from the mean register clock arrival, so the SDC is read as after the tree. The
# parasitics are read again after it, as at sign-off: the timer keeps each net's model from the SDC's
# arrival query, and a load set later would not reach it.
proc eco_constrain {folder} {
  eco_read_parasitics $folder
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC)]
  set_propagated_clock [all_clocks]
  eco_read_parasitics $folder
}

proc eco_report_slack {file} {
  set channel [open $file w]
  puts $channel [format "%-6s %10s %10s %10s %10s" corner setup_ps setup_tns hold_ps hold_tns]
  foreach corner $::env(CORNERS) {
    set row [list $corner]
    foreach side {max min} {
      lappend row [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]
    }
    puts $channel [format "%-6s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
  close $channel
  puts [exec cat $file]
}

# Counts of pins over Liberty's and the SDC's max slew, capacitance and fanout limits, over every
# corner, in the functional mode and then in the shift mode, each as sign-off checks them. The
# functional mode holds scan_en at 0, which hides the slews of scan_en's tree, so the shift SDC is
# read over it (it sets again in full what it needs once scan_en is free), and the parasitics are read
# again after it, as in eco_constrain. Each mode's violators go to FILE.MODE.violators. The worst
# slew slack is over both corners, in ps. This leaves the shift mode loaded.
proc eco_report_electrical {file folder} {
  set rows {}
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      uplevel #0 [list source [file join $::env(PSCH_ROOT) constraints psch_shift.sdc]]
      set_propagated_clock [all_clocks]
      eco_read_parasitics $folder
    }
    # sta::max_fanout_violation_count ends the session with signal 11 in CheckFanouts::check (seen
    # on a placed database with no fanout limit), so fanout violations are counted in the report.
    set report $file.$mode.violators
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    report_check_types -max_fanout -violators > $report.fanout
    set channel [open $report.fanout]
    set fanout [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    file delete $report.fanout
    puts "eco electrical: $mode mode, violators in $report"
    lappend rows [list $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      $fanout [sta::max_slew_check_slack]]
  }
  set channel [open $file w]
  puts $channel [format "%-6s %8s %12s %8s %15s" mode slew capacitance fanout slew_slack_ps]
  foreach row $rows {
    puts $channel [format "%-6s %8d %12d %8d %15.1f" {*}$row]
  }
  close $channel
  puts [exec cat $file]
}

# Fill cells out, every signal wire destroyed and the block routed globally afresh, with the
# parasitics' source set to the global routes without an estimate. global_route deletes every
# net's parasitics, which the caller must read again.
proc eco_route_globally {block} {
  remove_fillers
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  est::set_parasitics_src global_routing
}

# The repair's timer must read the worst slacks of the extraction that it starts from, within the
# 0.1 ps that the figures' one decimal leaves, or the repair would mend the wrong paths.
proc eco_check_agreement {file} {
  set channel [open $file]
  set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
  close $channel
  if {[llength $rows] != [llength $::env(CORNERS)]} {
    error "eco: $file has [llength $rows] corners, not [llength $::env(CORNERS)]"
  }
  set worst 0
  foreach row $rows {
    if {[llength $row] != 5 || [lindex $row 0] ni $::env(CORNERS)} {
      error "eco: unparsed line in $file: $row"
    }
    lassign $row corner setup setup_tns hold hold_tns
    foreach {side figure} [list max $setup min $hold] {
      set now [sta::worst_slack -corner $corner -$side]
      set gap [expr {abs($now - $figure)}]
      puts [format "eco agreement: %s %s %.2f ps against %.1f ps in %s" $corner $side $now $figure $file]
      if {$gap > $worst} {
        set worst $gap
      }
    }
  }
  if {$worst > 0.1} {
    error [format "eco: the repair's timing differs from the extraction in %s by %.2f ps" $file $worst]
  }
}
