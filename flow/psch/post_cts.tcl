# timing repair once the tree is built

# Port budgets count from the mean register clock arrival, which exists only now, so the SDC is read
# again with the tree marked as built before repair.
set ::clock_tree_built 1
source $::env(PSCH_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
