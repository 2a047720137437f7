# abstract and netlist of psch
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Every layer that the block uses is obstructed over its whole area, as in the flow's own abstract,
# so the top routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/psch.lef

# netlist without fill, tap and decap cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { dict incr physical [$master getName] }
}
dict for {name count} $physical { puts "netlist leaves out $count $name" }
if {[dict size $physical]} {
  write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_DIR)/psch.v
} else {
  write_verilog $::env(VIEWS_DIR)/psch.v
}
