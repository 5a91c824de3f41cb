# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ============================================================================
#
# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before the repair.

set ::clock_tree_built 1
source $::env(RFD_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
optimize_mirroring
estimate_parasitics -placement
