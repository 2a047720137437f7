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

proc unit_of {name} {
  if {[regexp {^\\?(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

# every endpoint with its slack, worst first
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
set endpoints [sta::redirect_string_end]
set units {}
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
    continue
  }
  set unit [unit_of $endpoint]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0.0 $endpoint]
  }
  lassign [dict get $units $unit] worst count total first
  if {$slack < $worst} {
    set worst $slack
    set first $endpoint
  }
  if {$slack < 0} {
    incr count
    set total [expr {$total + $slack}]
  }
  dict set units $unit [list $worst $count $total $first]
}

# the worst path into each unit, with where it starts
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "unit_paths.rpt"}]
set file [open $report w]
puts [format "%-16s %9s %8s %11s  %-16s %s" unit "WNS (ps)" failing "TNS (ps)" "worst from" "worst endpoint"]
dict for {unit figures} $units {
  lassign $figures worst count total endpoint
  set to [sta::find_pin $endpoint]
  if {$to eq "NULL"} {
    set to [get_ports [string map {[ \\[ ] \\]} $endpoint]]
  }
  sta::redirect_string_begin
  report_checks -path_delay max -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set path [sta::redirect_string_end]
  set start ""
  regexp {Startpoint: (\S+)} $path -> start
  puts [format "%-16s %9.1f %8d %11.1f  %-16s %s" $unit $worst $count $total [unit_of $start] $endpoint]
  puts $file $path
}
close $file
report_worst_slack -max
report_tns
report_worst_slack -min
