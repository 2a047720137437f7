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
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
