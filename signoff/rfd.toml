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
# Fixed and unread AXI fields
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is one 32-byte beat of one tile, so the address is a multiple of 32 and the burst, cache and protection fields are fixed (Interface Specification, section 1.4)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is one beat, so axi_rlast is ignored, and only axi_rresp[1] tells the error responses (2 and 3) from the good ones (Interface Specification, section 1.4)"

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

# The grid is fed from the bump sites on M9, 40 um apart on each rail, and
# not from every strap. A pad is 16 um wide, so each bump feeds the straps
# of its rail that run under it. The outline moves with the netlist until the
# RTL freeze, and the points are then written again.
[power]
mode = "func"
# Feed points written by scripts/bump_sources.tcl from 2_floorplan.def
# (die 243.00 x 121.50 um, sites every 40.0 um per rail, 16.0 um pads).
# VDD: 18 sites, 108 points
sources.VDD = [
  ["M9", 15.080, 5.417],
  ["M9", 15.080, 10.750],
  ["M9", 15.080, 16.083],
  ["M9", 7.080, 5.417],
  ["M9", 7.080, 10.750],
  ["M9", 7.080, 16.083],
  ["M9", 15.080, 45.417],
  ["M9", 15.080, 50.750],
  ["M9", 15.080, 56.083],
  ["M9", 7.080, 45.417],
  ["M9", 7.080, 50.750],
  ["M9", 7.080, 56.083],
  ["M9", 15.080, 85.417],
  ["M9", 15.080, 90.750],
  ["M9", 15.080, 96.083],
  ["M9", 7.080, 85.417],
  ["M9", 7.080, 90.750],
  ["M9", 7.080, 96.083],
  ["M9", 55.080, 5.417],
  ["M9", 55.080, 10.750],
  ["M9", 55.080, 16.083],
  ["M9", 47.080, 5.417],
  ["M9", 47.080, 10.750],
  ["M9", 47.080, 16.083],
  ["M9", 55.080, 45.417],
  ["M9", 55.080, 50.750],
  ["M9", 55.080, 56.083],
  ["M9", 47.080, 45.417],
  ["M9", 47.080, 50.750],
  ["M9", 47.080, 56.083],
  ["M9", 55.080, 85.417],
  ["M9", 55.080, 90.750],
  ["M9", 55.080, 96.083],
  ["M9", 47.080, 85.417],
  ["M9", 47.080, 90.750],
  ["M9", 47.080, 96.083],
  ["M9", 95.080, 5.417],
  ["M9", 95.080, 10.750],
  ["M9", 95.080, 16.083],
  ["M9", 87.080, 5.417],
  ["M9", 87.080, 10.750],
  ["M9", 87.080, 16.083],
  ["M9", 95.080, 45.417],
  ["M9", 95.080, 50.750],
  ["M9", 95.080, 56.083],
  ["M9", 87.080, 45.417],
  ["M9", 87.080, 50.750],
  ["M9", 87.080, 56.083],
  ["M9", 95.080, 85.417],
  ["M9", 95.080, 90.750],
  ["M9", 95.080, 96.083],
  ["M9", 87.080, 85.417],
  ["M9", 87.080, 90.750],
  ["M9", 87.080, 96.083],
  ["M9", 135.080, 5.417],
  ["M9", 135.080, 10.750],
  ["M9", 135.080, 16.083],
  ["M9", 127.080, 5.417],
  ["M9", 127.080, 10.750],
  ["M9", 127.080, 16.083],
  ["M9", 135.080, 45.417],
  ["M9", 135.080, 50.750],
  ["M9", 135.080, 56.083],
  ["M9", 127.080, 45.417],
  ["M9", 127.080, 50.750],
  ["M9", 127.080, 56.083],
  ["M9", 135.080, 85.417],
  ["M9", 135.080, 90.750],
  ["M9", 135.080, 96.083],
  ["M9", 127.080, 85.417],
  ["M9", 127.080, 90.750],
  ["M9", 127.080, 96.083],
  ["M9", 175.080, 5.417],
  ["M9", 175.080, 10.750],
  ["M9", 175.080, 16.083],
  ["M9", 167.080, 5.417],
  ["M9", 167.080, 10.750],
  ["M9", 167.080, 16.083],
  ["M9", 175.080, 45.417],
  ["M9", 175.080, 50.750],
  ["M9", 175.080, 56.083],
  ["M9", 167.080, 45.417],
  ["M9", 167.080, 50.750],
  ["M9", 167.080, 56.083],
  ["M9", 175.080, 85.417],
  ["M9", 175.080, 90.750],
  ["M9", 175.080, 96.083],
  ["M9", 167.080, 85.417],
  ["M9", 167.080, 90.750],
  ["M9", 167.080, 96.083],
  ["M9", 215.080, 5.417],
  ["M9", 215.080, 10.750],
  ["M9", 215.080, 16.083],
  ["M9", 207.080, 5.417],
  ["M9", 207.080, 10.750],
  ["M9", 207.080, 16.083],
  ["M9", 215.080, 45.417],
  ["M9", 215.080, 50.750],
  ["M9", 215.080, 56.083],
  ["M9", 207.080, 45.417],
  ["M9", 207.080, 50.750],
  ["M9", 207.080, 56.083],
  ["M9", 215.080, 85.417],
  ["M9", 215.080, 90.750],
  ["M9", 215.080, 96.083],
  ["M9", 207.080, 85.417],
  ["M9", 207.080, 90.750],
  ["M9", 207.080, 96.083],
]
# VSS: 18 sites, 108 points
sources.VSS = [
  ["M9", 35.080, 25.417],
  ["M9", 35.080, 30.750],
  ["M9", 35.080, 36.083],
  ["M9", 27.080, 25.417],
  ["M9", 27.080, 30.750],
  ["M9", 27.080, 36.083],
  ["M9", 35.080, 65.417],
  ["M9", 35.080, 70.750],
  ["M9", 35.080, 76.083],
  ["M9", 27.080, 65.417],
  ["M9", 27.080, 70.750],
  ["M9", 27.080, 76.083],
  ["M9", 35.080, 105.417],
  ["M9", 35.080, 110.750],
  ["M9", 35.080, 116.083],
  ["M9", 27.080, 105.417],
  ["M9", 27.080, 110.750],
  ["M9", 27.080, 116.083],
  ["M9", 75.080, 25.417],
  ["M9", 75.080, 30.750],
  ["M9", 75.080, 36.083],
  ["M9", 67.080, 25.417],
  ["M9", 67.080, 30.750],
  ["M9", 67.080, 36.083],
  ["M9", 75.080, 65.417],
  ["M9", 75.080, 70.750],
  ["M9", 75.080, 76.083],
  ["M9", 67.080, 65.417],
  ["M9", 67.080, 70.750],
  ["M9", 67.080, 76.083],
  ["M9", 75.080, 105.417],
  ["M9", 75.080, 110.750],
  ["M9", 75.080, 116.083],
  ["M9", 67.080, 105.417],
  ["M9", 67.080, 110.750],
  ["M9", 67.080, 116.083],
  ["M9", 115.080, 25.417],
  ["M9", 115.080, 30.750],
  ["M9", 115.080, 36.083],
  ["M9", 107.080, 25.417],
  ["M9", 107.080, 30.750],
  ["M9", 107.080, 36.083],
  ["M9", 115.080, 65.417],
  ["M9", 115.080, 70.750],
  ["M9", 115.080, 76.083],
  ["M9", 107.080, 65.417],
  ["M9", 107.080, 70.750],
  ["M9", 107.080, 76.083],
  ["M9", 115.080, 105.417],
  ["M9", 115.080, 110.750],
  ["M9", 115.080, 116.083],
  ["M9", 107.080, 105.417],
  ["M9", 107.080, 110.750],
  ["M9", 107.080, 116.083],
  ["M9", 155.080, 25.417],
  ["M9", 155.080, 30.750],
  ["M9", 155.080, 36.083],
  ["M9", 147.080, 25.417],
  ["M9", 147.080, 30.750],
  ["M9", 147.080, 36.083],
  ["M9", 155.080, 65.417],
  ["M9", 155.080, 70.750],
  ["M9", 155.080, 76.083],
  ["M9", 147.080, 65.417],
  ["M9", 147.080, 70.750],
  ["M9", 147.080, 76.083],
  ["M9", 155.080, 105.417],
  ["M9", 155.080, 110.750],
  ["M9", 155.080, 116.083],
  ["M9", 147.080, 105.417],
  ["M9", 147.080, 110.750],
  ["M9", 147.080, 116.083],
  ["M9", 195.080, 25.417],
  ["M9", 195.080, 30.750],
  ["M9", 195.080, 36.083],
  ["M9", 187.080, 25.417],
  ["M9", 187.080, 30.750],
  ["M9", 187.080, 36.083],
  ["M9", 195.080, 65.417],
  ["M9", 195.080, 70.750],
  ["M9", 195.080, 76.083],
  ["M9", 187.080, 65.417],
  ["M9", 187.080, 70.750],
  ["M9", 187.080, 76.083],
  ["M9", 195.080, 105.417],
  ["M9", 195.080, 110.750],
  ["M9", 195.080, 116.083],
  ["M9", 187.080, 105.417],
  ["M9", 187.080, 110.750],
  ["M9", 187.080, 116.083],
  ["M9", 235.080, 25.417],
  ["M9", 235.080, 30.750],
  ["M9", 235.080, 36.083],
  ["M9", 227.080, 25.417],
  ["M9", 227.080, 30.750],
  ["M9", 227.080, 36.083],
  ["M9", 235.080, 65.417],
  ["M9", 235.080, 70.750],
  ["M9", 235.080, 76.083],
  ["M9", 227.080, 65.417],
  ["M9", 227.080, 70.750],
  ["M9", 227.080, 76.083],
  ["M9", 235.080, 105.417],
  ["M9", 235.080, 110.750],
  ["M9", 235.080, 116.083],
  ["M9", 227.080, 105.417],
  ["M9", 227.080, 110.750],
  ["M9", 227.080, 116.083],
]

