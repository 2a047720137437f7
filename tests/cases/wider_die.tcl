# A placed database whose die is one site wider than the frozen outline, for scripts/check_floorplan.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]
$block setDieArea $wider
write_db $::env(BAD_DB)
