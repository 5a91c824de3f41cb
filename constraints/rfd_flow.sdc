# ============================================================================
# rfd_flow.sdc  Layout constraints, functional clocks with scan_en free
# ============================================================================

set core_period 678
set ring_period 10000

if {[info exists ::env(RFD_CONSTRAINTS)]} {
  set constraints_dir $::env(RFD_CONSTRAINTS)
} else {
  set constraints_dir constraints
}
source $constraints_dir/rfd_common.sdc
