# Timing repair against port budgets that follow the built tree

# The SDC's at_mean_arrival names a reference register only once the tree
# exists, so we read the constraints again before repair.
set ::clock_tree_built 1
source $::env(WATERFALL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
