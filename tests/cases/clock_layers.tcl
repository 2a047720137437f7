# A placed database whose clock nets may route from M4, for scripts/check_floorplan.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
$block setMinLayerForClock [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
write_db $::env(BAD_DB)
