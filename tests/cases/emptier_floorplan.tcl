# A floorplan database that lost one standard cell in six, for scripts/check_floorplan.tcl
read_db $::env(FLOORPLAN)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 6 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DB)
