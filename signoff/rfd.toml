# ============================================================================
# rfd.toml  Sign-off configuration of the rfd block
# ============================================================================

include = "signoff/rfd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/recifo_rfd.v"
def   = "build/flow/results/asap7/rfd/base/6_final.def"
gds   = "build/flow/results/asap7/rfd/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeregfile models have other ports than their LEF, so the
# project's own models stand in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_ring.request_phase"]
reason = "commit request of the four-phase handshake, into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_core.commit_ack"]
reason = "commit acknowledge of the four-phase handshake, into a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_ring.hold_*"]
reason = "holding copy, unchanged from the request until the acknowledge; the core loads it on the rising edge of the synchronized request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
