# ============================================================================
# rfd_views.sdc  Functional mode for the block's timing views
# ============================================================================

set core_period  678
set ring_period  10000
set port_drivers 0

if {[info exists ::env(RFD_CONSTRAINTS)]} {
  set constraints_dir $::env(RFD_CONSTRAINTS)
} else {
  set constraints_dir constraints
}
source $constraints_dir/rfd_common.sdc

# Scan is off in functional operation, so the shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
