# ============================================================================
# rfd_eco.toml  Sign-off configuration of the release 1.2 metal fix
# ============================================================================

include = "signoff/rfd_eco.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/recifo_rfd.v"
def   = "build/flow/results/asap7/rfd/eco/6_final.def"
gds   = "build/flow/results/asap7/rfd/eco/6_final.gds"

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
# Spare cells
# ----------------------------------------------------------------------------

# The spare groups (spare_*) need no entry. Their tie cells drive only the
# group's own inputs, their other outputs are open and the flops' clock pins
# are tied low, so structure, crossings, constrained, equiv and rtl passed
# on the layout with spares without one (R15).

# ----------------------------------------------------------------------------
# Metal fix
# ----------------------------------------------------------------------------

# The fix keeps every cell of release 1.1 where it is, and the fill too, and
# changes only wires and vias. The start is the final layout that make
# rebuilds from the release 1.1 sources.
[frozen]
start  = "build/flow/results/asap7/rfd/base/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change on the base layers of release 1.1"

# The Design Specification, section 5.6, derives these: no cell is added,
# removed, moved or resized, and the fix joins 49 nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 49

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["eco_read_error_n"]
reason = "read-error flag of the fetch unit, a level that only a core reset clears, into a two-stage synchronizer on ring_clk"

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
# of its rail that run under it. The points are written again whenever the
# M9 straps move.
[power]
mode = "func"
# Feed points written by scripts/bump_sources.tcl from 2_floorplan.def
# (die 243.00 x 121.50 um, sites every 40.0 um per rail, 16.0 um pads).
# VDD: 18 sites, 480 points
sources.VDD = [
  ["M9", 18.080, 3.550],
  ["M9", 18.080, 5.150],
  ["M9", 18.080, 6.750],
  ["M9", 18.080, 8.350],
  ["M9", 18.080, 9.950],
  ["M9", 18.080, 11.550],
  ["M9", 18.080, 13.150],
  ["M9", 18.080, 14.750],
  ["M9", 18.080, 16.350],
  ["M9", 18.080, 17.950],
  ["M9", 12.080, 3.550],
  ["M9", 12.080, 5.150],
  ["M9", 12.080, 6.750],
  ["M9", 12.080, 8.350],
  ["M9", 12.080, 9.950],
  ["M9", 12.080, 11.550],
  ["M9", 12.080, 13.150],
  ["M9", 12.080, 14.750],
  ["M9", 12.080, 16.350],
  ["M9", 12.080, 17.950],
  ["M9", 6.080, 3.550],
  ["M9", 6.080, 5.150],
  ["M9", 6.080, 6.750],
  ["M9", 6.080, 8.350],
  ["M9", 6.080, 9.950],
  ["M9", 6.080, 11.550],
  ["M9", 6.080, 13.150],
  ["M9", 6.080, 14.750],
  ["M9", 6.080, 16.350],
  ["M9", 6.080, 17.950],
  ["M9", 18.080, 43.550],
  ["M9", 18.080, 45.150],
  ["M9", 18.080, 46.750],
  ["M9", 18.080, 48.350],
  ["M9", 18.080, 49.950],
  ["M9", 18.080, 51.550],
  ["M9", 18.080, 53.150],
  ["M9", 18.080, 54.750],
  ["M9", 18.080, 56.350],
  ["M9", 18.080, 57.950],
  ["M9", 12.080, 43.550],
  ["M9", 12.080, 45.150],
  ["M9", 12.080, 46.750],
  ["M9", 12.080, 48.350],
  ["M9", 12.080, 49.950],
  ["M9", 12.080, 51.550],
  ["M9", 12.080, 53.150],
  ["M9", 12.080, 54.750],
  ["M9", 12.080, 56.350],
  ["M9", 12.080, 57.950],
  ["M9", 6.080, 43.550],
  ["M9", 6.080, 45.150],
  ["M9", 6.080, 46.750],
  ["M9", 6.080, 48.350],
  ["M9", 6.080, 49.950],
  ["M9", 6.080, 51.550],
  ["M9", 6.080, 53.150],
  ["M9", 6.080, 54.750],
  ["M9", 6.080, 56.350],
  ["M9", 6.080, 57.950],
  ["M9", 18.080, 83.550],
  ["M9", 18.080, 85.150],
  ["M9", 18.080, 86.750],
  ["M9", 18.080, 88.350],
  ["M9", 18.080, 89.950],
  ["M9", 18.080, 91.550],
  ["M9", 18.080, 93.150],
  ["M9", 18.080, 94.750],
  ["M9", 18.080, 96.350],
  ["M9", 18.080, 97.950],
  ["M9", 12.080, 83.550],
  ["M9", 12.080, 85.150],
  ["M9", 12.080, 86.750],
  ["M9", 12.080, 88.350],
  ["M9", 12.080, 89.950],
  ["M9", 12.080, 91.550],
  ["M9", 12.080, 93.150],
  ["M9", 12.080, 94.750],
  ["M9", 12.080, 96.350],
  ["M9", 12.080, 97.950],
  ["M9", 6.080, 83.550],
  ["M9", 6.080, 85.150],
  ["M9", 6.080, 86.750],
  ["M9", 6.080, 88.350],
  ["M9", 6.080, 89.950],
  ["M9", 6.080, 91.550],
  ["M9", 6.080, 93.150],
  ["M9", 6.080, 94.750],
  ["M9", 6.080, 96.350],
  ["M9", 6.080, 97.950],
  ["M9", 54.080, 3.550],
  ["M9", 54.080, 5.150],
  ["M9", 54.080, 6.750],
  ["M9", 54.080, 8.350],
  ["M9", 54.080, 9.950],
  ["M9", 54.080, 11.550],
  ["M9", 54.080, 13.150],
  ["M9", 54.080, 14.750],
  ["M9", 54.080, 16.350],
  ["M9", 54.080, 17.950],
  ["M9", 48.080, 3.550],
  ["M9", 48.080, 5.150],
  ["M9", 48.080, 6.750],
  ["M9", 48.080, 8.350],
  ["M9", 48.080, 9.950],
  ["M9", 48.080, 11.550],
  ["M9", 48.080, 13.150],
  ["M9", 48.080, 14.750],
  ["M9", 48.080, 16.350],
  ["M9", 48.080, 17.950],
  ["M9", 54.080, 43.550],
  ["M9", 54.080, 45.150],
  ["M9", 54.080, 46.750],
  ["M9", 54.080, 48.350],
  ["M9", 54.080, 49.950],
  ["M9", 54.080, 51.550],
  ["M9", 54.080, 53.150],
  ["M9", 54.080, 54.750],
  ["M9", 54.080, 56.350],
  ["M9", 54.080, 57.950],
  ["M9", 48.080, 43.550],
  ["M9", 48.080, 45.150],
  ["M9", 48.080, 46.750],
  ["M9", 48.080, 48.350],
  ["M9", 48.080, 49.950],
  ["M9", 48.080, 51.550],
  ["M9", 48.080, 53.150],
  ["M9", 48.080, 54.750],
  ["M9", 48.080, 56.350],
  ["M9", 48.080, 57.950],
  ["M9", 54.080, 83.550],
  ["M9", 54.080, 85.150],
  ["M9", 54.080, 86.750],
  ["M9", 54.080, 88.350],
  ["M9", 54.080, 89.950],
  ["M9", 54.080, 91.550],
  ["M9", 54.080, 93.150],
  ["M9", 54.080, 94.750],
  ["M9", 54.080, 96.350],
  ["M9", 54.080, 97.950],
  ["M9", 48.080, 83.550],
  ["M9", 48.080, 85.150],
  ["M9", 48.080, 86.750],
  ["M9", 48.080, 88.350],
  ["M9", 48.080, 89.950],
  ["M9", 48.080, 91.550],
  ["M9", 48.080, 93.150],
  ["M9", 48.080, 94.750],
  ["M9", 48.080, 96.350],
  ["M9", 48.080, 97.950],
  ["M9", 96.080, 3.550],
  ["M9", 96.080, 5.150],
  ["M9", 96.080, 6.750],
  ["M9", 96.080, 8.350],
  ["M9", 96.080, 9.950],
  ["M9", 96.080, 11.550],
  ["M9", 96.080, 13.150],
  ["M9", 96.080, 14.750],
  ["M9", 96.080, 16.350],
  ["M9", 96.080, 17.950],
  ["M9", 90.080, 3.550],
  ["M9", 90.080, 5.150],
  ["M9", 90.080, 6.750],
  ["M9", 90.080, 8.350],
  ["M9", 90.080, 9.950],
  ["M9", 90.080, 11.550],
  ["M9", 90.080, 13.150],
  ["M9", 90.080, 14.750],
  ["M9", 90.080, 16.350],
  ["M9", 90.080, 17.950],
  ["M9", 84.080, 3.550],
  ["M9", 84.080, 5.150],
  ["M9", 84.080, 6.750],
  ["M9", 84.080, 8.350],
  ["M9", 84.080, 9.950],
  ["M9", 84.080, 11.550],
  ["M9", 84.080, 13.150],
  ["M9", 84.080, 14.750],
  ["M9", 84.080, 16.350],
  ["M9", 84.080, 17.950],
  ["M9", 96.080, 43.550],
  ["M9", 96.080, 45.150],
  ["M9", 96.080, 46.750],
  ["M9", 96.080, 48.350],
  ["M9", 96.080, 49.950],
  ["M9", 96.080, 51.550],
  ["M9", 96.080, 53.150],
  ["M9", 96.080, 54.750],
  ["M9", 96.080, 56.350],
  ["M9", 96.080, 57.950],
  ["M9", 90.080, 43.550],
  ["M9", 90.080, 45.150],
  ["M9", 90.080, 46.750],
  ["M9", 90.080, 48.350],
  ["M9", 90.080, 49.950],
  ["M9", 90.080, 51.550],
  ["M9", 90.080, 53.150],
  ["M9", 90.080, 54.750],
  ["M9", 90.080, 56.350],
  ["M9", 90.080, 57.950],
  ["M9", 84.080, 43.550],
  ["M9", 84.080, 45.150],
  ["M9", 84.080, 46.750],
  ["M9", 84.080, 48.350],
  ["M9", 84.080, 49.950],
  ["M9", 84.080, 51.550],
  ["M9", 84.080, 53.150],
  ["M9", 84.080, 54.750],
  ["M9", 84.080, 56.350],
  ["M9", 84.080, 57.950],
  ["M9", 96.080, 83.550],
  ["M9", 96.080, 85.150],
  ["M9", 96.080, 86.750],
  ["M9", 96.080, 88.350],
  ["M9", 96.080, 89.950],
  ["M9", 96.080, 91.550],
  ["M9", 96.080, 93.150],
  ["M9", 96.080, 94.750],
  ["M9", 96.080, 96.350],
  ["M9", 96.080, 97.950],
  ["M9", 90.080, 83.550],
  ["M9", 90.080, 85.150],
  ["M9", 90.080, 86.750],
  ["M9", 90.080, 88.350],
  ["M9", 90.080, 89.950],
  ["M9", 90.080, 91.550],
  ["M9", 90.080, 93.150],
  ["M9", 90.080, 94.750],
  ["M9", 90.080, 96.350],
  ["M9", 90.080, 97.950],
  ["M9", 84.080, 83.550],
  ["M9", 84.080, 85.150],
  ["M9", 84.080, 86.750],
  ["M9", 84.080, 88.350],
  ["M9", 84.080, 89.950],
  ["M9", 84.080, 91.550],
  ["M9", 84.080, 93.150],
  ["M9", 84.080, 94.750],
  ["M9", 84.080, 96.350],
  ["M9", 84.080, 97.950],
  ["M9", 138.080, 3.550],
  ["M9", 138.080, 5.150],
  ["M9", 138.080, 6.750],
  ["M9", 138.080, 8.350],
  ["M9", 138.080, 9.950],
  ["M9", 138.080, 11.550],
  ["M9", 138.080, 13.150],
  ["M9", 138.080, 14.750],
  ["M9", 138.080, 16.350],
  ["M9", 138.080, 17.950],
  ["M9", 132.080, 3.550],
  ["M9", 132.080, 5.150],
  ["M9", 132.080, 6.750],
  ["M9", 132.080, 8.350],
  ["M9", 132.080, 9.950],
  ["M9", 132.080, 11.550],
  ["M9", 132.080, 13.150],
  ["M9", 132.080, 14.750],
  ["M9", 132.080, 16.350],
  ["M9", 132.080, 17.950],
  ["M9", 126.080, 3.550],
  ["M9", 126.080, 5.150],
  ["M9", 126.080, 6.750],
  ["M9", 126.080, 8.350],
  ["M9", 126.080, 9.950],
  ["M9", 126.080, 11.550],
  ["M9", 126.080, 13.150],
  ["M9", 126.080, 14.750],
  ["M9", 126.080, 16.350],
  ["M9", 126.080, 17.950],
  ["M9", 138.080, 43.550],
  ["M9", 138.080, 45.150],
  ["M9", 138.080, 46.750],
  ["M9", 138.080, 48.350],
  ["M9", 138.080, 49.950],
  ["M9", 138.080, 51.550],
  ["M9", 138.080, 53.150],
  ["M9", 138.080, 54.750],
  ["M9", 138.080, 56.350],
  ["M9", 138.080, 57.950],
  ["M9", 132.080, 43.550],
  ["M9", 132.080, 45.150],
  ["M9", 132.080, 46.750],
  ["M9", 132.080, 48.350],
  ["M9", 132.080, 49.950],
  ["M9", 132.080, 51.550],
  ["M9", 132.080, 53.150],
  ["M9", 132.080, 54.750],
  ["M9", 132.080, 56.350],
  ["M9", 132.080, 57.950],
  ["M9", 126.080, 43.550],
  ["M9", 126.080, 45.150],
  ["M9", 126.080, 46.750],
  ["M9", 126.080, 48.350],
  ["M9", 126.080, 49.950],
  ["M9", 126.080, 51.550],
  ["M9", 126.080, 53.150],
  ["M9", 126.080, 54.750],
  ["M9", 126.080, 56.350],
  ["M9", 126.080, 57.950],
  ["M9", 138.080, 83.550],
  ["M9", 138.080, 85.150],
  ["M9", 138.080, 86.750],
  ["M9", 138.080, 88.350],
  ["M9", 138.080, 89.950],
  ["M9", 138.080, 91.550],
  ["M9", 138.080, 93.150],
  ["M9", 138.080, 94.750],
  ["M9", 138.080, 96.350],
  ["M9", 138.080, 97.950],
  ["M9", 132.080, 83.550],
  ["M9", 132.080, 85.150],
  ["M9", 132.080, 86.750],
  ["M9", 132.080, 88.350],
  ["M9", 132.080, 89.950],
  ["M9", 132.080, 91.550],
  ["M9", 132.080, 93.150],
  ["M9", 132.080, 94.750],
  ["M9", 132.080, 96.350],
  ["M9", 132.080, 97.950],
  ["M9", 126.080, 83.550],
  ["M9", 126.080, 85.150],
  ["M9", 126.080, 86.750],
  ["M9", 126.080, 88.350],
  ["M9", 126.080, 89.950],
  ["M9", 126.080, 91.550],
  ["M9", 126.080, 93.150],
  ["M9", 126.080, 94.750],
  ["M9", 126.080, 96.350],
  ["M9", 126.080, 97.950],
  ["M9", 174.080, 3.550],
  ["M9", 174.080, 5.150],
  ["M9", 174.080, 6.750],
  ["M9", 174.080, 8.350],
  ["M9", 174.080, 9.950],
  ["M9", 174.080, 11.550],
  ["M9", 174.080, 13.150],
  ["M9", 174.080, 14.750],
  ["M9", 174.080, 16.350],
  ["M9", 174.080, 17.950],
  ["M9", 168.080, 3.550],
  ["M9", 168.080, 5.150],
  ["M9", 168.080, 6.750],
  ["M9", 168.080, 8.350],
  ["M9", 168.080, 9.950],
  ["M9", 168.080, 11.550],
  ["M9", 168.080, 13.150],
  ["M9", 168.080, 14.750],
  ["M9", 168.080, 16.350],
  ["M9", 168.080, 17.950],
  ["M9", 174.080, 43.550],
  ["M9", 174.080, 45.150],
  ["M9", 174.080, 46.750],
  ["M9", 174.080, 48.350],
  ["M9", 174.080, 49.950],
  ["M9", 174.080, 51.550],
  ["M9", 174.080, 53.150],
  ["M9", 174.080, 54.750],
  ["M9", 174.080, 56.350],
  ["M9", 174.080, 57.950],
  ["M9", 168.080, 43.550],
  ["M9", 168.080, 45.150],
  ["M9", 168.080, 46.750],
  ["M9", 168.080, 48.350],
  ["M9", 168.080, 49.950],
  ["M9", 168.080, 51.550],
  ["M9", 168.080, 53.150],
  ["M9", 168.080, 54.750],
  ["M9", 168.080, 56.350],
  ["M9", 168.080, 57.950],
  ["M9", 174.080, 83.550],
  ["M9", 174.080, 85.150],
  ["M9", 174.080, 86.750],
  ["M9", 174.080, 88.350],
  ["M9", 174.080, 89.950],
  ["M9", 174.080, 91.550],
  ["M9", 174.080, 93.150],
  ["M9", 174.080, 94.750],
  ["M9", 174.080, 96.350],
  ["M9", 174.080, 97.950],
  ["M9", 168.080, 83.550],
  ["M9", 168.080, 85.150],
  ["M9", 168.080, 86.750],
  ["M9", 168.080, 88.350],
  ["M9", 168.080, 89.950],
  ["M9", 168.080, 91.550],
  ["M9", 168.080, 93.150],
  ["M9", 168.080, 94.750],
  ["M9", 168.080, 96.350],
  ["M9", 168.080, 97.950],
  ["M9", 216.080, 3.550],
  ["M9", 216.080, 5.150],
  ["M9", 216.080, 6.750],
  ["M9", 216.080, 8.350],
  ["M9", 216.080, 9.950],
  ["M9", 216.080, 11.550],
  ["M9", 216.080, 13.150],
  ["M9", 216.080, 14.750],
  ["M9", 216.080, 16.350],
  ["M9", 216.080, 17.950],
  ["M9", 210.080, 3.550],
  ["M9", 210.080, 5.150],
  ["M9", 210.080, 6.750],
  ["M9", 210.080, 8.350],
  ["M9", 210.080, 9.950],
  ["M9", 210.080, 11.550],
  ["M9", 210.080, 13.150],
  ["M9", 210.080, 14.750],
  ["M9", 210.080, 16.350],
  ["M9", 210.080, 17.950],
  ["M9", 204.080, 3.550],
  ["M9", 204.080, 5.150],
  ["M9", 204.080, 6.750],
  ["M9", 204.080, 8.350],
  ["M9", 204.080, 9.950],
  ["M9", 204.080, 11.550],
  ["M9", 204.080, 13.150],
  ["M9", 204.080, 14.750],
  ["M9", 204.080, 16.350],
  ["M9", 204.080, 17.950],
  ["M9", 216.080, 43.550],
  ["M9", 216.080, 45.150],
  ["M9", 216.080, 46.750],
  ["M9", 216.080, 48.350],
  ["M9", 216.080, 49.950],
  ["M9", 216.080, 51.550],
  ["M9", 216.080, 53.150],
  ["M9", 216.080, 54.750],
  ["M9", 216.080, 56.350],
  ["M9", 216.080, 57.950],
  ["M9", 210.080, 43.550],
  ["M9", 210.080, 45.150],
  ["M9", 210.080, 46.750],
  ["M9", 210.080, 48.350],
  ["M9", 210.080, 49.950],
  ["M9", 210.080, 51.550],
  ["M9", 210.080, 53.150],
  ["M9", 210.080, 54.750],
  ["M9", 210.080, 56.350],
  ["M9", 210.080, 57.950],
  ["M9", 204.080, 43.550],
  ["M9", 204.080, 45.150],
  ["M9", 204.080, 46.750],
  ["M9", 204.080, 48.350],
  ["M9", 204.080, 49.950],
  ["M9", 204.080, 51.550],
  ["M9", 204.080, 53.150],
  ["M9", 204.080, 54.750],
  ["M9", 204.080, 56.350],
  ["M9", 204.080, 57.950],
  ["M9", 216.080, 83.550],
  ["M9", 216.080, 85.150],
  ["M9", 216.080, 86.750],
  ["M9", 216.080, 88.350],
  ["M9", 216.080, 89.950],
  ["M9", 216.080, 91.550],
  ["M9", 216.080, 93.150],
  ["M9", 216.080, 94.750],
  ["M9", 216.080, 96.350],
  ["M9", 216.080, 97.950],
  ["M9", 210.080, 83.550],
  ["M9", 210.080, 85.150],
  ["M9", 210.080, 86.750],
  ["M9", 210.080, 88.350],
  ["M9", 210.080, 89.950],
  ["M9", 210.080, 91.550],
  ["M9", 210.080, 93.150],
  ["M9", 210.080, 94.750],
  ["M9", 210.080, 96.350],
  ["M9", 210.080, 97.950],
  ["M9", 204.080, 83.550],
  ["M9", 204.080, 85.150],
  ["M9", 204.080, 86.750],
  ["M9", 204.080, 88.350],
  ["M9", 204.080, 89.950],
  ["M9", 204.080, 91.550],
  ["M9", 204.080, 93.150],
  ["M9", 204.080, 94.750],
  ["M9", 204.080, 96.350],
  ["M9", 204.080, 97.950],
]
# VSS: 18 sites, 480 points
sources.VSS = [
  ["M9", 39.080, 23.550],
  ["M9", 39.080, 25.150],
  ["M9", 39.080, 26.750],
  ["M9", 39.080, 28.350],
  ["M9", 39.080, 29.950],
  ["M9", 39.080, 31.550],
  ["M9", 39.080, 33.150],
  ["M9", 39.080, 34.750],
  ["M9", 39.080, 36.350],
  ["M9", 39.080, 37.950],
  ["M9", 33.080, 23.550],
  ["M9", 33.080, 25.150],
  ["M9", 33.080, 26.750],
  ["M9", 33.080, 28.350],
  ["M9", 33.080, 29.950],
  ["M9", 33.080, 31.550],
  ["M9", 33.080, 33.150],
  ["M9", 33.080, 34.750],
  ["M9", 33.080, 36.350],
  ["M9", 33.080, 37.950],
  ["M9", 27.080, 23.550],
  ["M9", 27.080, 25.150],
  ["M9", 27.080, 26.750],
  ["M9", 27.080, 28.350],
  ["M9", 27.080, 29.950],
  ["M9", 27.080, 31.550],
  ["M9", 27.080, 33.150],
  ["M9", 27.080, 34.750],
  ["M9", 27.080, 36.350],
  ["M9", 27.080, 37.950],
  ["M9", 39.080, 63.550],
  ["M9", 39.080, 65.150],
  ["M9", 39.080, 66.750],
  ["M9", 39.080, 68.350],
  ["M9", 39.080, 69.950],
  ["M9", 39.080, 71.550],
  ["M9", 39.080, 73.150],
  ["M9", 39.080, 74.750],
  ["M9", 39.080, 76.350],
  ["M9", 39.080, 77.950],
  ["M9", 33.080, 63.550],
  ["M9", 33.080, 65.150],
  ["M9", 33.080, 66.750],
  ["M9", 33.080, 68.350],
  ["M9", 33.080, 69.950],
  ["M9", 33.080, 71.550],
  ["M9", 33.080, 73.150],
  ["M9", 33.080, 74.750],
  ["M9", 33.080, 76.350],
  ["M9", 33.080, 77.950],
  ["M9", 27.080, 63.550],
  ["M9", 27.080, 65.150],
  ["M9", 27.080, 66.750],
  ["M9", 27.080, 68.350],
  ["M9", 27.080, 69.950],
  ["M9", 27.080, 71.550],
  ["M9", 27.080, 73.150],
  ["M9", 27.080, 74.750],
  ["M9", 27.080, 76.350],
  ["M9", 27.080, 77.950],
  ["M9", 39.080, 103.550],
  ["M9", 39.080, 105.150],
  ["M9", 39.080, 106.750],
  ["M9", 39.080, 108.350],
  ["M9", 39.080, 109.950],
  ["M9", 39.080, 111.550],
  ["M9", 39.080, 113.150],
  ["M9", 39.080, 114.750],
  ["M9", 39.080, 116.350],
  ["M9", 39.080, 117.950],
  ["M9", 33.080, 103.550],
  ["M9", 33.080, 105.150],
  ["M9", 33.080, 106.750],
  ["M9", 33.080, 108.350],
  ["M9", 33.080, 109.950],
  ["M9", 33.080, 111.550],
  ["M9", 33.080, 113.150],
  ["M9", 33.080, 114.750],
  ["M9", 33.080, 116.350],
  ["M9", 33.080, 117.950],
  ["M9", 27.080, 103.550],
  ["M9", 27.080, 105.150],
  ["M9", 27.080, 106.750],
  ["M9", 27.080, 108.350],
  ["M9", 27.080, 109.950],
  ["M9", 27.080, 111.550],
  ["M9", 27.080, 113.150],
  ["M9", 27.080, 114.750],
  ["M9", 27.080, 116.350],
  ["M9", 27.080, 117.950],
  ["M9", 75.080, 23.550],
  ["M9", 75.080, 25.150],
  ["M9", 75.080, 26.750],
  ["M9", 75.080, 28.350],
  ["M9", 75.080, 29.950],
  ["M9", 75.080, 31.550],
  ["M9", 75.080, 33.150],
  ["M9", 75.080, 34.750],
  ["M9", 75.080, 36.350],
  ["M9", 75.080, 37.950],
  ["M9", 69.080, 23.550],
  ["M9", 69.080, 25.150],
  ["M9", 69.080, 26.750],
  ["M9", 69.080, 28.350],
  ["M9", 69.080, 29.950],
  ["M9", 69.080, 31.550],
  ["M9", 69.080, 33.150],
  ["M9", 69.080, 34.750],
  ["M9", 69.080, 36.350],
  ["M9", 69.080, 37.950],
  ["M9", 75.080, 63.550],
  ["M9", 75.080, 65.150],
  ["M9", 75.080, 66.750],
  ["M9", 75.080, 68.350],
  ["M9", 75.080, 69.950],
  ["M9", 75.080, 71.550],
  ["M9", 75.080, 73.150],
  ["M9", 75.080, 74.750],
  ["M9", 75.080, 76.350],
  ["M9", 75.080, 77.950],
  ["M9", 69.080, 63.550],
  ["M9", 69.080, 65.150],
  ["M9", 69.080, 66.750],
  ["M9", 69.080, 68.350],
  ["M9", 69.080, 69.950],
  ["M9", 69.080, 71.550],
  ["M9", 69.080, 73.150],
  ["M9", 69.080, 74.750],
  ["M9", 69.080, 76.350],
  ["M9", 69.080, 77.950],
  ["M9", 75.080, 103.550],
  ["M9", 75.080, 105.150],
  ["M9", 75.080, 106.750],
  ["M9", 75.080, 108.350],
  ["M9", 75.080, 109.950],
  ["M9", 75.080, 111.550],
  ["M9", 75.080, 113.150],
  ["M9", 75.080, 114.750],
  ["M9", 75.080, 116.350],
  ["M9", 75.080, 117.950],
  ["M9", 69.080, 103.550],
  ["M9", 69.080, 105.150],
  ["M9", 69.080, 106.750],
  ["M9", 69.080, 108.350],
  ["M9", 69.080, 109.950],
  ["M9", 69.080, 111.550],
  ["M9", 69.080, 113.150],
  ["M9", 69.080, 114.750],
  ["M9", 69.080, 116.350],
  ["M9", 69.080, 117.950],
  ["M9", 117.080, 23.550],
  ["M9", 117.080, 25.150],
  ["M9", 117.080, 26.750],
  ["M9", 117.080, 28.350],
  ["M9", 117.080, 29.950],
  ["M9", 117.080, 31.550],
  ["M9", 117.080, 33.150],
  ["M9", 117.080, 34.750],
  ["M9", 117.080, 36.350],
  ["M9", 117.080, 37.950],
  ["M9", 111.080, 23.550],
  ["M9", 111.080, 25.150],
  ["M9", 111.080, 26.750],
  ["M9", 111.080, 28.350],
  ["M9", 111.080, 29.950],
  ["M9", 111.080, 31.550],
  ["M9", 111.080, 33.150],
  ["M9", 111.080, 34.750],
  ["M9", 111.080, 36.350],
  ["M9", 111.080, 37.950],
  ["M9", 105.080, 23.550],
  ["M9", 105.080, 25.150],
  ["M9", 105.080, 26.750],
  ["M9", 105.080, 28.350],
  ["M9", 105.080, 29.950],
  ["M9", 105.080, 31.550],
  ["M9", 105.080, 33.150],
  ["M9", 105.080, 34.750],
  ["M9", 105.080, 36.350],
  ["M9", 105.080, 37.950],
  ["M9", 117.080, 63.550],
  ["M9", 117.080, 65.150],
  ["M9", 117.080, 66.750],
  ["M9", 117.080, 68.350],
  ["M9", 117.080, 69.950],
  ["M9", 117.080, 71.550],
  ["M9", 117.080, 73.150],
  ["M9", 117.080, 74.750],
  ["M9", 117.080, 76.350],
  ["M9", 117.080, 77.950],
  ["M9", 111.080, 63.550],
  ["M9", 111.080, 65.150],
  ["M9", 111.080, 66.750],
  ["M9", 111.080, 68.350],
  ["M9", 111.080, 69.950],
  ["M9", 111.080, 71.550],
  ["M9", 111.080, 73.150],
  ["M9", 111.080, 74.750],
  ["M9", 111.080, 76.350],
  ["M9", 111.080, 77.950],
  ["M9", 105.080, 63.550],
  ["M9", 105.080, 65.150],
  ["M9", 105.080, 66.750],
  ["M9", 105.080, 68.350],
  ["M9", 105.080, 69.950],
  ["M9", 105.080, 71.550],
  ["M9", 105.080, 73.150],
  ["M9", 105.080, 74.750],
  ["M9", 105.080, 76.350],
  ["M9", 105.080, 77.950],
  ["M9", 117.080, 103.550],
  ["M9", 117.080, 105.150],
  ["M9", 117.080, 106.750],
  ["M9", 117.080, 108.350],
  ["M9", 117.080, 109.950],
  ["M9", 117.080, 111.550],
  ["M9", 117.080, 113.150],
  ["M9", 117.080, 114.750],
  ["M9", 117.080, 116.350],
  ["M9", 117.080, 117.950],
  ["M9", 111.080, 103.550],
  ["M9", 111.080, 105.150],
  ["M9", 111.080, 106.750],
  ["M9", 111.080, 108.350],
  ["M9", 111.080, 109.950],
  ["M9", 111.080, 111.550],
  ["M9", 111.080, 113.150],
  ["M9", 111.080, 114.750],
  ["M9", 111.080, 116.350],
  ["M9", 111.080, 117.950],
  ["M9", 105.080, 103.550],
  ["M9", 105.080, 105.150],
  ["M9", 105.080, 106.750],
  ["M9", 105.080, 108.350],
  ["M9", 105.080, 109.950],
  ["M9", 105.080, 111.550],
  ["M9", 105.080, 113.150],
  ["M9", 105.080, 114.750],
  ["M9", 105.080, 116.350],
  ["M9", 105.080, 117.950],
  ["M9", 159.080, 23.550],
  ["M9", 159.080, 25.150],
  ["M9", 159.080, 26.750],
  ["M9", 159.080, 28.350],
  ["M9", 159.080, 29.950],
  ["M9", 159.080, 31.550],
  ["M9", 159.080, 33.150],
  ["M9", 159.080, 34.750],
  ["M9", 159.080, 36.350],
  ["M9", 159.080, 37.950],
  ["M9", 153.080, 23.550],
  ["M9", 153.080, 25.150],
  ["M9", 153.080, 26.750],
  ["M9", 153.080, 28.350],
  ["M9", 153.080, 29.950],
  ["M9", 153.080, 31.550],
  ["M9", 153.080, 33.150],
  ["M9", 153.080, 34.750],
  ["M9", 153.080, 36.350],
  ["M9", 153.080, 37.950],
  ["M9", 147.080, 23.550],
  ["M9", 147.080, 25.150],
  ["M9", 147.080, 26.750],
  ["M9", 147.080, 28.350],
  ["M9", 147.080, 29.950],
  ["M9", 147.080, 31.550],
  ["M9", 147.080, 33.150],
  ["M9", 147.080, 34.750],
  ["M9", 147.080, 36.350],
  ["M9", 147.080, 37.950],
  ["M9", 159.080, 63.550],
  ["M9", 159.080, 65.150],
  ["M9", 159.080, 66.750],
  ["M9", 159.080, 68.350],
  ["M9", 159.080, 69.950],
  ["M9", 159.080, 71.550],
  ["M9", 159.080, 73.150],
  ["M9", 159.080, 74.750],
  ["M9", 159.080, 76.350],
  ["M9", 159.080, 77.950],
  ["M9", 153.080, 63.550],
  ["M9", 153.080, 65.150],
  ["M9", 153.080, 66.750],
  ["M9", 153.080, 68.350],
  ["M9", 153.080, 69.950],
  ["M9", 153.080, 71.550],
  ["M9", 153.080, 73.150],
  ["M9", 153.080, 74.750],
  ["M9", 153.080, 76.350],
  ["M9", 153.080, 77.950],
  ["M9", 147.080, 63.550],
  ["M9", 147.080, 65.150],
  ["M9", 147.080, 66.750],
  ["M9", 147.080, 68.350],
  ["M9", 147.080, 69.950],
  ["M9", 147.080, 71.550],
  ["M9", 147.080, 73.150],
  ["M9", 147.080, 74.750],
  ["M9", 147.080, 76.350],
  ["M9", 147.080, 77.950],
  ["M9", 159.080, 103.550],
  ["M9", 159.080, 105.150],
  ["M9", 159.080, 106.750],
  ["M9", 159.080, 108.350],
  ["M9", 159.080, 109.950],
  ["M9", 159.080, 111.550],
  ["M9", 159.080, 113.150],
  ["M9", 159.080, 114.750],
  ["M9", 159.080, 116.350],
  ["M9", 159.080, 117.950],
  ["M9", 153.080, 103.550],
  ["M9", 153.080, 105.150],
  ["M9", 153.080, 106.750],
  ["M9", 153.080, 108.350],
  ["M9", 153.080, 109.950],
  ["M9", 153.080, 111.550],
  ["M9", 153.080, 113.150],
  ["M9", 153.080, 114.750],
  ["M9", 153.080, 116.350],
  ["M9", 153.080, 117.950],
  ["M9", 147.080, 103.550],
  ["M9", 147.080, 105.150],
  ["M9", 147.080, 106.750],
  ["M9", 147.080, 108.350],
  ["M9", 147.080, 109.950],
  ["M9", 147.080, 111.550],
  ["M9", 147.080, 113.150],
  ["M9", 147.080, 114.750],
  ["M9", 147.080, 116.350],
  ["M9", 147.080, 117.950],
  ["M9", 195.080, 23.550],
  ["M9", 195.080, 25.150],
  ["M9", 195.080, 26.750],
  ["M9", 195.080, 28.350],
  ["M9", 195.080, 29.950],
  ["M9", 195.080, 31.550],
  ["M9", 195.080, 33.150],
  ["M9", 195.080, 34.750],
  ["M9", 195.080, 36.350],
  ["M9", 195.080, 37.950],
  ["M9", 189.080, 23.550],
  ["M9", 189.080, 25.150],
  ["M9", 189.080, 26.750],
  ["M9", 189.080, 28.350],
  ["M9", 189.080, 29.950],
  ["M9", 189.080, 31.550],
  ["M9", 189.080, 33.150],
  ["M9", 189.080, 34.750],
  ["M9", 189.080, 36.350],
  ["M9", 189.080, 37.950],
  ["M9", 195.080, 63.550],
  ["M9", 195.080, 65.150],
  ["M9", 195.080, 66.750],
  ["M9", 195.080, 68.350],
  ["M9", 195.080, 69.950],
  ["M9", 195.080, 71.550],
  ["M9", 195.080, 73.150],
  ["M9", 195.080, 74.750],
  ["M9", 195.080, 76.350],
  ["M9", 195.080, 77.950],
  ["M9", 189.080, 63.550],
  ["M9", 189.080, 65.150],
  ["M9", 189.080, 66.750],
  ["M9", 189.080, 68.350],
  ["M9", 189.080, 69.950],
  ["M9", 189.080, 71.550],
  ["M9", 189.080, 73.150],
  ["M9", 189.080, 74.750],
  ["M9", 189.080, 76.350],
  ["M9", 189.080, 77.950],
  ["M9", 195.080, 103.550],
  ["M9", 195.080, 105.150],
  ["M9", 195.080, 106.750],
  ["M9", 195.080, 108.350],
  ["M9", 195.080, 109.950],
  ["M9", 195.080, 111.550],
  ["M9", 195.080, 113.150],
  ["M9", 195.080, 114.750],
  ["M9", 195.080, 116.350],
  ["M9", 195.080, 117.950],
  ["M9", 189.080, 103.550],
  ["M9", 189.080, 105.150],
  ["M9", 189.080, 106.750],
  ["M9", 189.080, 108.350],
  ["M9", 189.080, 109.950],
  ["M9", 189.080, 111.550],
  ["M9", 189.080, 113.150],
  ["M9", 189.080, 114.750],
  ["M9", 189.080, 116.350],
  ["M9", 189.080, 117.950],
  ["M9", 237.080, 23.550],
  ["M9", 237.080, 25.150],
  ["M9", 237.080, 26.750],
  ["M9", 237.080, 28.350],
  ["M9", 237.080, 29.950],
  ["M9", 237.080, 31.550],
  ["M9", 237.080, 33.150],
  ["M9", 237.080, 34.750],
  ["M9", 237.080, 36.350],
  ["M9", 237.080, 37.950],
  ["M9", 231.080, 23.550],
  ["M9", 231.080, 25.150],
  ["M9", 231.080, 26.750],
  ["M9", 231.080, 28.350],
  ["M9", 231.080, 29.950],
  ["M9", 231.080, 31.550],
  ["M9", 231.080, 33.150],
  ["M9", 231.080, 34.750],
  ["M9", 231.080, 36.350],
  ["M9", 231.080, 37.950],
  ["M9", 225.080, 23.550],
  ["M9", 225.080, 25.150],
  ["M9", 225.080, 26.750],
  ["M9", 225.080, 28.350],
  ["M9", 225.080, 29.950],
  ["M9", 225.080, 31.550],
  ["M9", 225.080, 33.150],
  ["M9", 225.080, 34.750],
  ["M9", 225.080, 36.350],
  ["M9", 225.080, 37.950],
  ["M9", 237.080, 63.550],
  ["M9", 237.080, 65.150],
  ["M9", 237.080, 66.750],
  ["M9", 237.080, 68.350],
  ["M9", 237.080, 69.950],
  ["M9", 237.080, 71.550],
  ["M9", 237.080, 73.150],
  ["M9", 237.080, 74.750],
  ["M9", 237.080, 76.350],
  ["M9", 237.080, 77.950],
  ["M9", 231.080, 63.550],
  ["M9", 231.080, 65.150],
  ["M9", 231.080, 66.750],
  ["M9", 231.080, 68.350],
  ["M9", 231.080, 69.950],
  ["M9", 231.080, 71.550],
  ["M9", 231.080, 73.150],
  ["M9", 231.080, 74.750],
  ["M9", 231.080, 76.350],
  ["M9", 231.080, 77.950],
  ["M9", 225.080, 63.550],
  ["M9", 225.080, 65.150],
  ["M9", 225.080, 66.750],
  ["M9", 225.080, 68.350],
  ["M9", 225.080, 69.950],
  ["M9", 225.080, 71.550],
  ["M9", 225.080, 73.150],
  ["M9", 225.080, 74.750],
  ["M9", 225.080, 76.350],
  ["M9", 225.080, 77.950],
  ["M9", 237.080, 103.550],
  ["M9", 237.080, 105.150],
  ["M9", 237.080, 106.750],
  ["M9", 237.080, 108.350],
  ["M9", 237.080, 109.950],
  ["M9", 237.080, 111.550],
  ["M9", 237.080, 113.150],
  ["M9", 237.080, 114.750],
  ["M9", 237.080, 116.350],
  ["M9", 237.080, 117.950],
  ["M9", 231.080, 103.550],
  ["M9", 231.080, 105.150],
  ["M9", 231.080, 106.750],
  ["M9", 231.080, 108.350],
  ["M9", 231.080, 109.950],
  ["M9", 231.080, 111.550],
  ["M9", 231.080, 113.150],
  ["M9", 231.080, 114.750],
  ["M9", 231.080, 116.350],
  ["M9", 231.080, 117.950],
  ["M9", 225.080, 103.550],
  ["M9", 225.080, 105.150],
  ["M9", 225.080, 106.750],
  ["M9", 225.080, 108.350],
  ["M9", 225.080, 109.950],
  ["M9", 225.080, 111.550],
  ["M9", 225.080, 113.150],
  ["M9", 225.080, 114.750],
  ["M9", 225.080, 116.350],
  ["M9", 225.080, 117.950],
]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of release 1.2 lie beside those of release 1.1 and equal the
# ones that make eco-views writes from the fixed layout. The pin order is
# that of release 1.1.
[[rebuilt]]
committed = "handoff/eco/recifo_rfd.lef"
built     = "build/eco/views/recifo_rfd.lef"

[[rebuilt]]
committed = "handoff/eco/recifo_rfd_*.lib"
built     = "build/eco/views/recifo_rfd_*.lib"

[[rebuilt]]
committed = "handoff/eco/recifo_rfd_*.sdc"
built     = "build/eco/views/recifo_rfd_*.sdc"

[[rebuilt]]
committed = "flow/pin_order.cfg"
built     = "build/eco/views/pin_order.cfg"
