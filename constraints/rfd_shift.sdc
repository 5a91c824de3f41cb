# ============================================================================
# rfd_shift.sdc  Scan shift mode at 200 MHz
# ============================================================================

set core_period 5000
set ring_period 5000

if {[info exists ::env(RFD_CONSTRAINTS)]} {
  set constraints_dir $::env(RFD_CONSTRAINTS)
} else {
  set constraints_dir constraints
}
source $constraints_dir/rfd_common.sdc

# Shift mode holds scan_en high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
