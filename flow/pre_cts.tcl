# ============================================================================
# pre_cts.tcl  Clock wires estimated on M5
# ============================================================================
#
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# at 19 ohm/um, so it is estimated there.

set_wire_rc -clock -layer M5
