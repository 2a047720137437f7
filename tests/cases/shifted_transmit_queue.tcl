# A copy of a psch database with the transmit queue pair moved 10 um east of the core middle, for scripts/check_targets.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set shift [expr {10 * [$block getDefUnits]}]
foreach name {u_tx_queue.u_txq0.u_macro u_tx_queue.u_txq1.u_macro} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex [$inst getLocation] 0] + $shift}] [lindex [$inst getLocation] 1]
  $inst setPlacementStatus $status
}

# the floorplan database goes beside the copy, where the checks look for it
file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
set floorplan [file join [file dirname $::env(PLACED)] 2_floorplan.odb]
if {[file exists $floorplan]} {
  file copy -force $floorplan [file dirname $::env(BAD_DB)]
}
