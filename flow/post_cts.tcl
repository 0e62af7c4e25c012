# Clock padding, then timing repair against port budgets that follow the built tree

source [file join $::env(WATERFALL_FLOW_DIR) clock_pins.tcl]
check_clock_pins "after the tree"
source [file join $::env(WATERFALL_FLOW_DIR) clock_balance.tcl]
check_clock_pins "after padding"

# The SDC's at_mean_arrival names a reference register only once the tree
# exists, so we read the constraints again before repair.
set ::clock_tree_built 1
source $::env(WATERFALL_SDC)
estimate_parasitics -placement
source [file join $::env(WATERFALL_FLOW_DIR) enable_drive.tcl]
estimate_parasitics -placement

# Setup is repaired to a margin here because global routing reads it about
# 0.6 ns worse and repairs slowly there, and the release keeps 0.25 ns.
repair_timing_helper -setup_margin $::env(WATERFALL_CTS_SETUP_MARGIN)
detailed_placement

# Legalizing the hold buffers moves their neighbours, so setup is checked again
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(WATERFALL_CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
