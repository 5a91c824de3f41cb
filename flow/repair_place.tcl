# ============================================================================
# repair_place.tcl  Setup repair of the placed design
# ============================================================================
#
# The flow repairs setup only after the clock tree. Repairing here shows the
# placed timing that the plan holds before routing is attempted.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
estimate_parasitics -placement
