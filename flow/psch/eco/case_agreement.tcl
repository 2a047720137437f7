# Planted case of the ECO's agreement check: the repair's first steps without reading the extraction
# again after global_route. The check must stop this session.

source $::env(PSCH_FLOW)/eco/load.tcl
eco_constrain $::env(ECO_SPEF_DIR)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route
est::set_parasitics_src global_routing
eco_check_agreement $::env(ECO_WORK)/before.txt
