# worst setup paths by unit on a placed database, func mode at both corners

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED)
source $::env(LAYER_PARASITICS_FILE)
read_sdc constraints/psch_func.sdc
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "unit_paths.rpt"}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set units {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [unit_of [get_property $path endpoint]]
  set start [unit_of [get_property $path startpoint]]
  if {![dict exists $units $end]} {
    dict set units $end [list $slack 0 0.0 $path $start]
  }
  if {$slack < 0} {
    lassign [dict get $units $end] worst count total first first_start
    dict set units $end [list $worst [expr {$count + 1}] [expr {$total + $slack}] $first $first_start]
  }
}

puts [format "%-16s %10s %10s %12s  %s" unit "WNS (ps)" failing "TNS (ps)" "worst path from"]
dict for {unit figures} $units {
  lassign $figures worst count total path start
  puts [format "%-16s %10.1f %10d %12.1f  %s" $unit $worst $count $total $start]
}
report_wns
report_tns

set file [open $report w]
close $file
dict for {unit figures} $units {
  set path [lindex $figures 3]
  set endpoint [get_full_name [get_property $path endpoint]]
  report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
