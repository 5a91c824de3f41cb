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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is left free here so that the shift paths get hold repair. It only
# changes while both clocks run at the 5.0 ns shift period, so its setup
# paths are bounded by that period and not by core_clk.
set_max_delay -from [get_ports scan_en] 5000
