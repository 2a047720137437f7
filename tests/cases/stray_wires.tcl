# A copy of a psch database with one signal wire on M8 and one on M1 away from any pin, for scripts/check_floorplan.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

# Two nets of the header input register, each given a wire of its own. A routed net's wire is replaced.
foreach {net_name layer_name} {hdr_valid M8 hdr_data[0] M1} {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] $y
  $encoder addPoint [expr {[$core xMin] + 20 * $dbu}] $y
  $encoder end
}

# the floorplan database goes beside the copy, where the checks look for it
file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
set floorplan [file join [file dirname $::env(PLACED)] 2_floorplan.odb]
if {[file exists $floorplan]} {
  file copy -force $floorplan [file dirname $::env(BAD_DB)]
}
