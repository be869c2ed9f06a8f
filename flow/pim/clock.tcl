# constraints on the built tree
# port budgets count from the mean register arrival, which the constraints take only
# once the tree is marked as built, so they are read again before timing repair
set ::clock_tree_built 1
source $::env(PIM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of new cells
global_connect
