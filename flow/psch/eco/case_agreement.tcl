# Planted case of the ECO's agreement check: the repair's first steps without reading the extraction
# again after global_route. The check must stop this session.

source $::env(PSCH_FLOW)/eco/load.tcl
eco_constrain $::env(ECO_SPEF_DIR)
source $::env(FASTROUTE_TCL)
eco_route_globally [ord::get_db_block]
eco_check_agreement $::env(ECO_FIGURES)
