# abstract against the netlist's ports
# only the LEF views are needed here
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(VIEWS_DIR)/psch.v
link_design psch

set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  dict set ports [$term getName] [$term getIoType]
}

read_lef $::env(VIEWS_DIR)/psch.lef
set master [[ord::get_db] findMaster psch]
if {$master eq "NULL"} { error "psch.lef holds no macro psch" }

set errors {}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  if {![dict size $layers]} { lappend errors "pin $name has no shape" }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    if {[dict keys $layers] ne "M9"} { lappend errors "supply pin $name is on [dict keys $layers], not M9" }
  } else {
    dict set pins $name [$mterm getIoType]
  }
}
if {[dict keys $supplies] ni {{VDD VSS} {VSS VDD}}} { lappend errors "supply pins are [dict keys $supplies], not VDD and VSS" }

# signal pins and directions
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend errors "port $name has no pin in psch.lef"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend errors "pin $name is [dict get $pins $name] in psch.lef, $direction in psch.v"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} { lappend errors "pin $name of psch.lef is no port of psch.v" }
}

# obstructions on M1 to M8, none on M9
set obstructed {}
foreach box [$master getObstructions] { dict set obstructed [[$box getTechLayer] getName] 1 }
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $obstructed $layer]} { lappend errors "psch.lef has no obstruction on $layer" }
}
if {[dict exists $obstructed M9]} { lappend errors "psch.lef has an obstruction on M9" }

# ports for the Liberty check, the LEF's supply pins last
set list [open $::env(VIEWS_DIR)/logs/ports.txt w]
dict for {name direction} $ports { puts $list "$name [string tolower $direction]" }
dict for {name type} $supplies { puts $list "$name supply" }
close $list

puts "psch.lef: [dict size $pins] signal pins, supplies [dict keys $supplies], obstructions on [lsort [dict keys $obstructed]]"
puts "psch.v: [dict size $ports] ports"
if {[llength $errors]} {
  puts [join $errors \n]
  error "psch.lef disagrees with psch.v ([llength $errors] differences)"
}
