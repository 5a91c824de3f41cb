# ============================================================================
# views.tcl  Abstract, timing model and parasitics of one corner
# ============================================================================
#
# RFD_DB=.../6_final.odb RFD_VIEWS=build/views RFD_CORNER=slow|fast, run by
# the layout tool after scripts/views_spef.tcl. One session writes one
# corner, because a session with several corners mixes their
# clock-to-output times. The abstract is written by scripts/abstract_lef.py.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(RFD_CORNER)
set suffix   [dict get {slow SS fast FF} $corner]
set views    $::env(RFD_VIEWS)
set design   recifo_rfd

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RFD_DB)

set ::clock_tree_built 1
set ::env(RFD_CONSTRAINTS) $::env(RFD_ROOT)/constraints
read_sdc $::env(RFD_ROOT)/constraints/rfd_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Written beforehand by scripts/views_spef.tcl with the extraction that the
# flow check and sign-off use. This tool's own extraction gave 11 % more
# wire capacitance and 4 ps less setup slack at SS.
read_spef $views/${design}_$suffix.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
