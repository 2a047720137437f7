# after the clock tree: SRAM clock pins on the register tree, then timing repair

# Port budgets count from the mean register clock arrival, which exists only now, so the SDC is read
# again with the tree marked as built. The approved list is dont-use for the repair.
set ::clock_tree_built 1
source $::env(PSCH_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# the macros' clock pins that pre_cts.tcl took off, each on a buffer of its own on the register tree
source $::env(PSCH_FLOW)/sram_clocks.tcl
psch_hang_sram_clocks $::psch_sram_clock_pins BUFx12_ASAP7_75t_L 0.3 10

# Leaf nets whose buffer lies far from its sinks break the clock slew limit of 60 ps at the typical
# corner: on run r3, 13 leaf nets behind the pull queue's pool entry gates reached 62 to 97 ps after
# routing, with half perimeters of 45 to 114 um. Placement keeps each bit of the eight pool entries
# beside its bank multiplexers, so the 63 registers behind one entry's gate lie in clusters around
# the four pull queue SRAMs. The tree builder lays its leaf buffers on a regular grid over that area
# and moves those that land on an SRAM to the SRAM's edge, far from their sinks (run l9: eight leaf
# nets of 99 to 114 um half perimeter whose sinks span 11 to 22 um). Such leaves are split in two,
# each half behind a buffer of its own, where the estimated slew passes 40 ps or the half perimeter
# 55 um.
source $::env(PSCH_FLOW)/electrical.tcl
psch_split_clock_leaves [ord::get_db_block] BUFx8_ASAP7_75t_L 40e-12 55
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# macro clocks toward their side with more setup slack, then a second repair for what that moved
if {[psch_balance_sram_clocks 40 20 0.3 5] > 0} {
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
}
global_connect
