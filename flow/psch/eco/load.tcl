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
