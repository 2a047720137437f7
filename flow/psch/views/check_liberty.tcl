# Liberty views, late and early, against the netlist's ports
set list [open $::env(VIEWS_DIR)/logs/ports.txt]
set ports {}
foreach line [split [string trim [read $list]] \n] { dict set ports {*}$line }
close $list

set failed 0
foreach library [concat {*}[lmap corner $::env(VIEWS_CORNERS) { list psch_$corner psch_${corner}_min }]] {
  read_liberty $::env(VIEWS_DIR)/$library.lib
  set cell [get_lib_cells -quiet $library/psch]
  if {$cell eq ""} { error "$library.lib holds no cell psch" }

  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port has_members]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set pins [get_name $bit] [get_property $bit direction]
      }
      $bits finish
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $iterator finish

  # write_timing_model gives the supply pins as plain inputs.
  set errors {}
  dict for {name direction} $ports {
    if {$direction eq "supply"} { set direction input }
    if {![dict exists $pins $name]} {
      lappend errors "port $name has no pin in $library.lib"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend errors "pin $name is [dict get $pins $name] in $library.lib, $direction in psch.v"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} { lappend errors "pin $name of $library.lib is no port of psch.v" }
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} { lappend errors "$library.lib has no timing arc" }

  puts "$library.lib: [dict size $pins] pins, $arcs timing arc sets"
  if {[llength $errors]} {
    puts [join $errors \n]
    incr failed
  }
}
if {$failed} { error "$failed Liberty views disagree with psch.v" }
