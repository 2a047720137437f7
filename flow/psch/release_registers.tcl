# after global placement: supplies of new cells, and the port registers released for legalization
global_connect
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 942 "$released port registers released for detailed placement"

# scan chains stitched by location, now that the flops have their places
source $::env(PSCH_FLOW)/scan_chains.tcl
