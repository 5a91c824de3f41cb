# ============================================================================
# post_grt.tcl  Repair on global routes, delay cells for hold
# ============================================================================

# The flow's own repair at this stage keeps the delay cells barred, so it
# is skipped (SKIP_INCREMENTAL_REPAIR) and run here the way the clock tree
# stage runs it.

set block [ord::get_db_block]
source $::env(RFD_ROOT)/flow/macro_hold.tcl

estimate_parasitics -global_routing
global_route -start_incremental

# ----------------------------------------------------------------------------
# Limits and setup, slow corner
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# ----------------------------------------------------------------------------
# Hold, fast corner
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
puts "rfd post_grt: [place_macro_hold_cells $before] hold cells of macro inputs moved into the pin channels"
puts "rfd post_grt: [repair_design_holding $before] delay cells held for the repair of limits"

# ----------------------------------------------------------------------------
# Legalize and route the changed nets
# ----------------------------------------------------------------------------

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
