# A placed database with one pull queue macro turned by 180 degrees, for scripts/check_floorplan.tcl
read_db $::env(PLACED)
set inst [[ord::get_db_block] findInst u_pull_queue.u_pq1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setPlacementStatus FIRM
write_db $::env(BAD_DB)
