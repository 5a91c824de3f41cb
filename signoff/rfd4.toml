# ============================================================================
# rfd4.toml  Sign-off configuration of rfd4, the four-lane derivative
# ============================================================================

# The derivative's RTL is the frozen RTL with LANES = 4 (rfd4/rtl.patch,
# applied to a copy in build/rfd4/src). Its testbench is the frozen one.

include = "signoff/rfd4.limits.toml"
design  = "rfd4/design.json"

# A layout built elsewhere can be judged with -D layout=FOLDER.
[vars]
layout = "build/flow/results/asap7/rfd4/base"

[files]
synth = "build/rfd4/synth/recifo_rfd.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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
# of its rail that run under it. The points are written again whenever the
# M9 straps move.
[power]
mode = "func"
# Feed points written by scripts/bump_sources.tcl from 2_floorplan.def
# (die 264.60 x 132.30 um, sites every 40.0 um per rail, 16.0 um pads).
# VDD: 21 sites, 570 points
sources.VDD = [
  ["M9", 18.080, 8.950],
  ["M9", 18.080, 10.550],
  ["M9", 18.080, 12.150],
  ["M9", 18.080, 13.750],
  ["M9", 18.080, 15.350],
  ["M9", 18.080, 16.950],
  ["M9", 18.080, 18.550],
  ["M9", 18.080, 20.150],
  ["M9", 18.080, 21.750],
  ["M9", 18.080, 23.350],
  ["M9", 12.080, 8.950],
  ["M9", 12.080, 10.550],
  ["M9", 12.080, 12.150],
  ["M9", 12.080, 13.750],
  ["M9", 12.080, 15.350],
  ["M9", 12.080, 16.950],
  ["M9", 12.080, 18.550],
  ["M9", 12.080, 20.150],
  ["M9", 12.080, 21.750],
  ["M9", 12.080, 23.350],
  ["M9", 6.080, 8.950],
  ["M9", 6.080, 10.550],
  ["M9", 6.080, 12.150],
  ["M9", 6.080, 13.750],
  ["M9", 6.080, 15.350],
  ["M9", 6.080, 16.950],
  ["M9", 6.080, 18.550],
  ["M9", 6.080, 20.150],
  ["M9", 6.080, 21.750],
  ["M9", 6.080, 23.350],
  ["M9", 18.080, 48.950],
  ["M9", 18.080, 50.550],
  ["M9", 18.080, 52.150],
  ["M9", 18.080, 53.750],
  ["M9", 18.080, 55.350],
  ["M9", 18.080, 56.950],
  ["M9", 18.080, 58.550],
  ["M9", 18.080, 60.150],
  ["M9", 18.080, 61.750],
  ["M9", 18.080, 63.350],
  ["M9", 12.080, 48.950],
  ["M9", 12.080, 50.550],
  ["M9", 12.080, 52.150],
  ["M9", 12.080, 53.750],
  ["M9", 12.080, 55.350],
  ["M9", 12.080, 56.950],
  ["M9", 12.080, 58.550],
  ["M9", 12.080, 60.150],
  ["M9", 12.080, 61.750],
  ["M9", 12.080, 63.350],
  ["M9", 6.080, 48.950],
  ["M9", 6.080, 50.550],
  ["M9", 6.080, 52.150],
  ["M9", 6.080, 53.750],
  ["M9", 6.080, 55.350],
  ["M9", 6.080, 56.950],
  ["M9", 6.080, 58.550],
  ["M9", 6.080, 60.150],
  ["M9", 6.080, 61.750],
  ["M9", 6.080, 63.350],
  ["M9", 18.080, 88.950],
  ["M9", 18.080, 90.550],
  ["M9", 18.080, 92.150],
  ["M9", 18.080, 93.750],
  ["M9", 18.080, 95.350],
  ["M9", 18.080, 96.950],
  ["M9", 18.080, 98.550],
  ["M9", 18.080, 100.150],
  ["M9", 18.080, 101.750],
  ["M9", 18.080, 103.350],
  ["M9", 12.080, 88.950],
  ["M9", 12.080, 90.550],
  ["M9", 12.080, 92.150],
  ["M9", 12.080, 93.750],
  ["M9", 12.080, 95.350],
  ["M9", 12.080, 96.950],
  ["M9", 12.080, 98.550],
  ["M9", 12.080, 100.150],
  ["M9", 12.080, 101.750],
  ["M9", 12.080, 103.350],
  ["M9", 6.080, 88.950],
  ["M9", 6.080, 90.550],
  ["M9", 6.080, 92.150],
  ["M9", 6.080, 93.750],
  ["M9", 6.080, 95.350],
  ["M9", 6.080, 96.950],
  ["M9", 6.080, 98.550],
  ["M9", 6.080, 100.150],
  ["M9", 6.080, 101.750],
  ["M9", 6.080, 103.350],
  ["M9", 60.080, 8.950],
  ["M9", 60.080, 10.550],
  ["M9", 60.080, 12.150],
  ["M9", 60.080, 13.750],
  ["M9", 60.080, 15.350],
  ["M9", 60.080, 16.950],
  ["M9", 60.080, 18.550],
  ["M9", 60.080, 20.150],
  ["M9", 60.080, 21.750],
  ["M9", 60.080, 23.350],
  ["M9", 54.080, 8.950],
  ["M9", 54.080, 10.550],
  ["M9", 54.080, 12.150],
  ["M9", 54.080, 13.750],
  ["M9", 54.080, 15.350],
  ["M9", 54.080, 16.950],
  ["M9", 54.080, 18.550],
  ["M9", 54.080, 20.150],
  ["M9", 54.080, 21.750],
  ["M9", 54.080, 23.350],
  ["M9", 48.080, 8.950],
  ["M9", 48.080, 10.550],
  ["M9", 48.080, 12.150],
  ["M9", 48.080, 13.750],
  ["M9", 48.080, 15.350],
  ["M9", 48.080, 16.950],
  ["M9", 48.080, 18.550],
  ["M9", 48.080, 20.150],
  ["M9", 48.080, 21.750],
  ["M9", 48.080, 23.350],
  ["M9", 60.080, 48.950],
  ["M9", 60.080, 50.550],
  ["M9", 60.080, 52.150],
  ["M9", 60.080, 53.750],
  ["M9", 60.080, 55.350],
  ["M9", 60.080, 56.950],
  ["M9", 60.080, 58.550],
  ["M9", 60.080, 60.150],
  ["M9", 60.080, 61.750],
  ["M9", 60.080, 63.350],
  ["M9", 54.080, 48.950],
  ["M9", 54.080, 50.550],
  ["M9", 54.080, 52.150],
  ["M9", 54.080, 53.750],
  ["M9", 54.080, 55.350],
  ["M9", 54.080, 56.950],
  ["M9", 54.080, 58.550],
  ["M9", 54.080, 60.150],
  ["M9", 54.080, 61.750],
  ["M9", 54.080, 63.350],
  ["M9", 48.080, 48.950],
  ["M9", 48.080, 50.550],
  ["M9", 48.080, 52.150],
  ["M9", 48.080, 53.750],
  ["M9", 48.080, 55.350],
  ["M9", 48.080, 56.950],
  ["M9", 48.080, 58.550],
  ["M9", 48.080, 60.150],
  ["M9", 48.080, 61.750],
  ["M9", 48.080, 63.350],
  ["M9", 60.080, 88.950],
  ["M9", 60.080, 90.550],
  ["M9", 60.080, 92.150],
  ["M9", 60.080, 93.750],
  ["M9", 60.080, 95.350],
  ["M9", 60.080, 96.950],
  ["M9", 60.080, 98.550],
  ["M9", 60.080, 100.150],
  ["M9", 60.080, 101.750],
  ["M9", 60.080, 103.350],
  ["M9", 54.080, 88.950],
  ["M9", 54.080, 90.550],
  ["M9", 54.080, 92.150],
  ["M9", 54.080, 93.750],
  ["M9", 54.080, 95.350],
  ["M9", 54.080, 96.950],
  ["M9", 54.080, 98.550],
  ["M9", 54.080, 100.150],
  ["M9", 54.080, 101.750],
  ["M9", 54.080, 103.350],
  ["M9", 48.080, 88.950],
  ["M9", 48.080, 90.550],
  ["M9", 48.080, 92.150],
  ["M9", 48.080, 93.750],
  ["M9", 48.080, 95.350],
  ["M9", 48.080, 96.950],
  ["M9", 48.080, 98.550],
  ["M9", 48.080, 100.150],
  ["M9", 48.080, 101.750],
  ["M9", 48.080, 103.350],
  ["M9", 96.080, 8.950],
  ["M9", 96.080, 10.550],
  ["M9", 96.080, 12.150],
  ["M9", 96.080, 13.750],
  ["M9", 96.080, 15.350],
  ["M9", 96.080, 16.950],
  ["M9", 96.080, 18.550],
  ["M9", 96.080, 20.150],
  ["M9", 96.080, 21.750],
  ["M9", 96.080, 23.350],
  ["M9", 90.080, 8.950],
  ["M9", 90.080, 10.550],
  ["M9", 90.080, 12.150],
  ["M9", 90.080, 13.750],
  ["M9", 90.080, 15.350],
  ["M9", 90.080, 16.950],
  ["M9", 90.080, 18.550],
  ["M9", 90.080, 20.150],
  ["M9", 90.080, 21.750],
  ["M9", 90.080, 23.350],
  ["M9", 96.080, 48.950],
  ["M9", 96.080, 50.550],
  ["M9", 96.080, 52.150],
  ["M9", 96.080, 53.750],
  ["M9", 96.080, 55.350],
  ["M9", 96.080, 56.950],
  ["M9", 96.080, 58.550],
  ["M9", 96.080, 60.150],
  ["M9", 96.080, 61.750],
  ["M9", 96.080, 63.350],
  ["M9", 90.080, 48.950],
  ["M9", 90.080, 50.550],
  ["M9", 90.080, 52.150],
  ["M9", 90.080, 53.750],
  ["M9", 90.080, 55.350],
  ["M9", 90.080, 56.950],
  ["M9", 90.080, 58.550],
  ["M9", 90.080, 60.150],
  ["M9", 90.080, 61.750],
  ["M9", 90.080, 63.350],
  ["M9", 96.080, 88.950],
  ["M9", 96.080, 90.550],
  ["M9", 96.080, 92.150],
  ["M9", 96.080, 93.750],
  ["M9", 96.080, 95.350],
  ["M9", 96.080, 96.950],
  ["M9", 96.080, 98.550],
  ["M9", 96.080, 100.150],
  ["M9", 96.080, 101.750],
  ["M9", 96.080, 103.350],
  ["M9", 90.080, 88.950],
  ["M9", 90.080, 90.550],
  ["M9", 90.080, 92.150],
  ["M9", 90.080, 93.750],
  ["M9", 90.080, 95.350],
  ["M9", 90.080, 96.950],
  ["M9", 90.080, 98.550],
  ["M9", 90.080, 100.150],
  ["M9", 90.080, 101.750],
  ["M9", 90.080, 103.350],
  ["M9", 138.080, 8.950],
  ["M9", 138.080, 10.550],
  ["M9", 138.080, 12.150],
  ["M9", 138.080, 13.750],
  ["M9", 138.080, 15.350],
  ["M9", 138.080, 16.950],
  ["M9", 138.080, 18.550],
  ["M9", 138.080, 20.150],
  ["M9", 138.080, 21.750],
  ["M9", 138.080, 23.350],
  ["M9", 132.080, 8.950],
  ["M9", 132.080, 10.550],
  ["M9", 132.080, 12.150],
  ["M9", 132.080, 13.750],
  ["M9", 132.080, 15.350],
  ["M9", 132.080, 16.950],
  ["M9", 132.080, 18.550],
  ["M9", 132.080, 20.150],
  ["M9", 132.080, 21.750],
  ["M9", 132.080, 23.350],
  ["M9", 126.080, 8.950],
  ["M9", 126.080, 10.550],
  ["M9", 126.080, 12.150],
  ["M9", 126.080, 13.750],
  ["M9", 126.080, 15.350],
  ["M9", 126.080, 16.950],
  ["M9", 126.080, 18.550],
  ["M9", 126.080, 20.150],
  ["M9", 126.080, 21.750],
  ["M9", 126.080, 23.350],
  ["M9", 138.080, 48.950],
  ["M9", 138.080, 50.550],
  ["M9", 138.080, 52.150],
  ["M9", 138.080, 53.750],
  ["M9", 138.080, 55.350],
  ["M9", 138.080, 56.950],
  ["M9", 138.080, 58.550],
  ["M9", 138.080, 60.150],
  ["M9", 138.080, 61.750],
  ["M9", 138.080, 63.350],
  ["M9", 132.080, 48.950],
  ["M9", 132.080, 50.550],
  ["M9", 132.080, 52.150],
  ["M9", 132.080, 53.750],
  ["M9", 132.080, 55.350],
  ["M9", 132.080, 56.950],
  ["M9", 132.080, 58.550],
  ["M9", 132.080, 60.150],
  ["M9", 132.080, 61.750],
  ["M9", 132.080, 63.350],
  ["M9", 126.080, 48.950],
  ["M9", 126.080, 50.550],
  ["M9", 126.080, 52.150],
  ["M9", 126.080, 53.750],
  ["M9", 126.080, 55.350],
  ["M9", 126.080, 56.950],
  ["M9", 126.080, 58.550],
  ["M9", 126.080, 60.150],
  ["M9", 126.080, 61.750],
  ["M9", 126.080, 63.350],
  ["M9", 138.080, 88.950],
  ["M9", 138.080, 90.550],
  ["M9", 138.080, 92.150],
  ["M9", 138.080, 93.750],
  ["M9", 138.080, 95.350],
  ["M9", 138.080, 96.950],
  ["M9", 138.080, 98.550],
  ["M9", 138.080, 100.150],
  ["M9", 138.080, 101.750],
  ["M9", 138.080, 103.350],
  ["M9", 132.080, 88.950],
  ["M9", 132.080, 90.550],
  ["M9", 132.080, 92.150],
  ["M9", 132.080, 93.750],
  ["M9", 132.080, 95.350],
  ["M9", 132.080, 96.950],
  ["M9", 132.080, 98.550],
  ["M9", 132.080, 100.150],
  ["M9", 132.080, 101.750],
  ["M9", 132.080, 103.350],
  ["M9", 126.080, 88.950],
  ["M9", 126.080, 90.550],
  ["M9", 126.080, 92.150],
  ["M9", 126.080, 93.750],
  ["M9", 126.080, 95.350],
  ["M9", 126.080, 96.950],
  ["M9", 126.080, 98.550],
  ["M9", 126.080, 100.150],
  ["M9", 126.080, 101.750],
  ["M9", 126.080, 103.350],
  ["M9", 180.080, 8.950],
  ["M9", 180.080, 10.550],
  ["M9", 180.080, 12.150],
  ["M9", 180.080, 13.750],
  ["M9", 180.080, 15.350],
  ["M9", 180.080, 16.950],
  ["M9", 180.080, 18.550],
  ["M9", 180.080, 20.150],
  ["M9", 180.080, 21.750],
  ["M9", 180.080, 23.350],
  ["M9", 174.080, 8.950],
  ["M9", 174.080, 10.550],
  ["M9", 174.080, 12.150],
  ["M9", 174.080, 13.750],
  ["M9", 174.080, 15.350],
  ["M9", 174.080, 16.950],
  ["M9", 174.080, 18.550],
  ["M9", 174.080, 20.150],
  ["M9", 174.080, 21.750],
  ["M9", 174.080, 23.350],
  ["M9", 168.080, 8.950],
  ["M9", 168.080, 10.550],
  ["M9", 168.080, 12.150],
  ["M9", 168.080, 13.750],
  ["M9", 168.080, 15.350],
  ["M9", 168.080, 16.950],
  ["M9", 168.080, 18.550],
  ["M9", 168.080, 20.150],
  ["M9", 168.080, 21.750],
  ["M9", 168.080, 23.350],
  ["M9", 180.080, 48.950],
  ["M9", 180.080, 50.550],
  ["M9", 180.080, 52.150],
  ["M9", 180.080, 53.750],
  ["M9", 180.080, 55.350],
  ["M9", 180.080, 56.950],
  ["M9", 180.080, 58.550],
  ["M9", 180.080, 60.150],
  ["M9", 180.080, 61.750],
  ["M9", 180.080, 63.350],
  ["M9", 174.080, 48.950],
  ["M9", 174.080, 50.550],
  ["M9", 174.080, 52.150],
  ["M9", 174.080, 53.750],
  ["M9", 174.080, 55.350],
  ["M9", 174.080, 56.950],
  ["M9", 174.080, 58.550],
  ["M9", 174.080, 60.150],
  ["M9", 174.080, 61.750],
  ["M9", 174.080, 63.350],
  ["M9", 168.080, 48.950],
  ["M9", 168.080, 50.550],
  ["M9", 168.080, 52.150],
  ["M9", 168.080, 53.750],
  ["M9", 168.080, 55.350],
  ["M9", 168.080, 56.950],
  ["M9", 168.080, 58.550],
  ["M9", 168.080, 60.150],
  ["M9", 168.080, 61.750],
  ["M9", 168.080, 63.350],
  ["M9", 180.080, 88.950],
  ["M9", 180.080, 90.550],
  ["M9", 180.080, 92.150],
  ["M9", 180.080, 93.750],
  ["M9", 180.080, 95.350],
  ["M9", 180.080, 96.950],
  ["M9", 180.080, 98.550],
  ["M9", 180.080, 100.150],
  ["M9", 180.080, 101.750],
  ["M9", 180.080, 103.350],
  ["M9", 174.080, 88.950],
  ["M9", 174.080, 90.550],
  ["M9", 174.080, 92.150],
  ["M9", 174.080, 93.750],
  ["M9", 174.080, 95.350],
  ["M9", 174.080, 96.950],
  ["M9", 174.080, 98.550],
  ["M9", 174.080, 100.150],
  ["M9", 174.080, 101.750],
  ["M9", 174.080, 103.350],
  ["M9", 168.080, 88.950],
  ["M9", 168.080, 90.550],
  ["M9", 168.080, 92.150],
  ["M9", 168.080, 93.750],
  ["M9", 168.080, 95.350],
  ["M9", 168.080, 96.950],
  ["M9", 168.080, 98.550],
  ["M9", 168.080, 100.150],
  ["M9", 168.080, 101.750],
  ["M9", 168.080, 103.350],
  ["M9", 216.080, 8.950],
  ["M9", 216.080, 10.550],
  ["M9", 216.080, 12.150],
  ["M9", 216.080, 13.750],
  ["M9", 216.080, 15.350],
  ["M9", 216.080, 16.950],
  ["M9", 216.080, 18.550],
  ["M9", 216.080, 20.150],
  ["M9", 216.080, 21.750],
  ["M9", 216.080, 23.350],
  ["M9", 210.080, 8.950],
  ["M9", 210.080, 10.550],
  ["M9", 210.080, 12.150],
  ["M9", 210.080, 13.750],
  ["M9", 210.080, 15.350],
  ["M9", 210.080, 16.950],
  ["M9", 210.080, 18.550],
  ["M9", 210.080, 20.150],
  ["M9", 210.080, 21.750],
  ["M9", 210.080, 23.350],
  ["M9", 216.080, 48.950],
  ["M9", 216.080, 50.550],
  ["M9", 216.080, 52.150],
  ["M9", 216.080, 53.750],
  ["M9", 216.080, 55.350],
  ["M9", 216.080, 56.950],
  ["M9", 216.080, 58.550],
  ["M9", 216.080, 60.150],
  ["M9", 216.080, 61.750],
  ["M9", 216.080, 63.350],
  ["M9", 210.080, 48.950],
  ["M9", 210.080, 50.550],
  ["M9", 210.080, 52.150],
  ["M9", 210.080, 53.750],
  ["M9", 210.080, 55.350],
  ["M9", 210.080, 56.950],
  ["M9", 210.080, 58.550],
  ["M9", 210.080, 60.150],
  ["M9", 210.080, 61.750],
  ["M9", 210.080, 63.350],
  ["M9", 216.080, 88.950],
  ["M9", 216.080, 90.550],
  ["M9", 216.080, 92.150],
  ["M9", 216.080, 93.750],
  ["M9", 216.080, 95.350],
  ["M9", 216.080, 96.950],
  ["M9", 216.080, 98.550],
  ["M9", 216.080, 100.150],
  ["M9", 216.080, 101.750],
  ["M9", 216.080, 103.350],
  ["M9", 210.080, 88.950],
  ["M9", 210.080, 90.550],
  ["M9", 210.080, 92.150],
  ["M9", 210.080, 93.750],
  ["M9", 210.080, 95.350],
  ["M9", 210.080, 96.950],
  ["M9", 210.080, 98.550],
  ["M9", 210.080, 100.150],
  ["M9", 210.080, 101.750],
  ["M9", 210.080, 103.350],
  ["M9", 258.080, 8.950],
  ["M9", 258.080, 10.550],
  ["M9", 258.080, 12.150],
  ["M9", 258.080, 13.750],
  ["M9", 258.080, 15.350],
  ["M9", 258.080, 16.950],
  ["M9", 258.080, 18.550],
  ["M9", 258.080, 20.150],
  ["M9", 258.080, 21.750],
  ["M9", 258.080, 23.350],
  ["M9", 252.080, 8.950],
  ["M9", 252.080, 10.550],
  ["M9", 252.080, 12.150],
  ["M9", 252.080, 13.750],
  ["M9", 252.080, 15.350],
  ["M9", 252.080, 16.950],
  ["M9", 252.080, 18.550],
  ["M9", 252.080, 20.150],
  ["M9", 252.080, 21.750],
  ["M9", 252.080, 23.350],
  ["M9", 246.080, 8.950],
  ["M9", 246.080, 10.550],
  ["M9", 246.080, 12.150],
  ["M9", 246.080, 13.750],
  ["M9", 246.080, 15.350],
  ["M9", 246.080, 16.950],
  ["M9", 246.080, 18.550],
  ["M9", 246.080, 20.150],
  ["M9", 246.080, 21.750],
  ["M9", 246.080, 23.350],
  ["M9", 258.080, 48.950],
  ["M9", 258.080, 50.550],
  ["M9", 258.080, 52.150],
  ["M9", 258.080, 53.750],
  ["M9", 258.080, 55.350],
  ["M9", 258.080, 56.950],
  ["M9", 258.080, 58.550],
  ["M9", 258.080, 60.150],
  ["M9", 258.080, 61.750],
  ["M9", 258.080, 63.350],
  ["M9", 252.080, 48.950],
  ["M9", 252.080, 50.550],
  ["M9", 252.080, 52.150],
  ["M9", 252.080, 53.750],
  ["M9", 252.080, 55.350],
  ["M9", 252.080, 56.950],
  ["M9", 252.080, 58.550],
  ["M9", 252.080, 60.150],
  ["M9", 252.080, 61.750],
  ["M9", 252.080, 63.350],
  ["M9", 246.080, 48.950],
  ["M9", 246.080, 50.550],
  ["M9", 246.080, 52.150],
  ["M9", 246.080, 53.750],
  ["M9", 246.080, 55.350],
  ["M9", 246.080, 56.950],
  ["M9", 246.080, 58.550],
  ["M9", 246.080, 60.150],
  ["M9", 246.080, 61.750],
  ["M9", 246.080, 63.350],
  ["M9", 258.080, 88.950],
  ["M9", 258.080, 90.550],
  ["M9", 258.080, 92.150],
  ["M9", 258.080, 93.750],
  ["M9", 258.080, 95.350],
  ["M9", 258.080, 96.950],
  ["M9", 258.080, 98.550],
  ["M9", 258.080, 100.150],
  ["M9", 258.080, 101.750],
  ["M9", 258.080, 103.350],
  ["M9", 252.080, 88.950],
  ["M9", 252.080, 90.550],
  ["M9", 252.080, 92.150],
  ["M9", 252.080, 93.750],
  ["M9", 252.080, 95.350],
  ["M9", 252.080, 96.950],
  ["M9", 252.080, 98.550],
  ["M9", 252.080, 100.150],
  ["M9", 252.080, 101.750],
  ["M9", 252.080, 103.350],
  ["M9", 246.080, 88.950],
  ["M9", 246.080, 90.550],
  ["M9", 246.080, 92.150],
  ["M9", 246.080, 93.750],
  ["M9", 246.080, 95.350],
  ["M9", 246.080, 96.950],
  ["M9", 246.080, 98.550],
  ["M9", 246.080, 100.150],
  ["M9", 246.080, 101.750],
  ["M9", 246.080, 103.350],
]
# VSS: 18 sites, 480 points
sources.VSS = [
  ["M9", 39.080, 28.950],
  ["M9", 39.080, 30.550],
  ["M9", 39.080, 32.150],
  ["M9", 39.080, 33.750],
  ["M9", 39.080, 35.350],
  ["M9", 39.080, 36.950],
  ["M9", 39.080, 38.550],
  ["M9", 39.080, 40.150],
  ["M9", 39.080, 41.750],
  ["M9", 39.080, 43.350],
  ["M9", 33.080, 28.950],
  ["M9", 33.080, 30.550],
  ["M9", 33.080, 32.150],
  ["M9", 33.080, 33.750],
  ["M9", 33.080, 35.350],
  ["M9", 33.080, 36.950],
  ["M9", 33.080, 38.550],
  ["M9", 33.080, 40.150],
  ["M9", 33.080, 41.750],
  ["M9", 33.080, 43.350],
  ["M9", 27.080, 28.950],
  ["M9", 27.080, 30.550],
  ["M9", 27.080, 32.150],
  ["M9", 27.080, 33.750],
  ["M9", 27.080, 35.350],
  ["M9", 27.080, 36.950],
  ["M9", 27.080, 38.550],
  ["M9", 27.080, 40.150],
  ["M9", 27.080, 41.750],
  ["M9", 27.080, 43.350],
  ["M9", 39.080, 68.950],
  ["M9", 39.080, 70.550],
  ["M9", 39.080, 72.150],
  ["M9", 39.080, 73.750],
  ["M9", 39.080, 75.350],
  ["M9", 39.080, 76.950],
  ["M9", 39.080, 78.550],
  ["M9", 39.080, 80.150],
  ["M9", 39.080, 81.750],
  ["M9", 39.080, 83.350],
  ["M9", 33.080, 68.950],
  ["M9", 33.080, 70.550],
  ["M9", 33.080, 72.150],
  ["M9", 33.080, 73.750],
  ["M9", 33.080, 75.350],
  ["M9", 33.080, 76.950],
  ["M9", 33.080, 78.550],
  ["M9", 33.080, 80.150],
  ["M9", 33.080, 81.750],
  ["M9", 33.080, 83.350],
  ["M9", 27.080, 68.950],
  ["M9", 27.080, 70.550],
  ["M9", 27.080, 72.150],
  ["M9", 27.080, 73.750],
  ["M9", 27.080, 75.350],
  ["M9", 27.080, 76.950],
  ["M9", 27.080, 78.550],
  ["M9", 27.080, 80.150],
  ["M9", 27.080, 81.750],
  ["M9", 27.080, 83.350],
  ["M9", 39.080, 108.950],
  ["M9", 39.080, 110.550],
  ["M9", 39.080, 112.150],
  ["M9", 39.080, 113.750],
  ["M9", 39.080, 115.350],
  ["M9", 39.080, 116.950],
  ["M9", 39.080, 118.550],
  ["M9", 39.080, 120.150],
  ["M9", 39.080, 121.750],
  ["M9", 39.080, 123.350],
  ["M9", 33.080, 108.950],
  ["M9", 33.080, 110.550],
  ["M9", 33.080, 112.150],
  ["M9", 33.080, 113.750],
  ["M9", 33.080, 115.350],
  ["M9", 33.080, 116.950],
  ["M9", 33.080, 118.550],
  ["M9", 33.080, 120.150],
  ["M9", 33.080, 121.750],
  ["M9", 33.080, 123.350],
  ["M9", 27.080, 108.950],
  ["M9", 27.080, 110.550],
  ["M9", 27.080, 112.150],
  ["M9", 27.080, 113.750],
  ["M9", 27.080, 115.350],
  ["M9", 27.080, 116.950],
  ["M9", 27.080, 118.550],
  ["M9", 27.080, 120.150],
  ["M9", 27.080, 121.750],
  ["M9", 27.080, 123.350],
  ["M9", 75.080, 28.950],
  ["M9", 75.080, 30.550],
  ["M9", 75.080, 32.150],
  ["M9", 75.080, 33.750],
  ["M9", 75.080, 35.350],
  ["M9", 75.080, 36.950],
  ["M9", 75.080, 38.550],
  ["M9", 75.080, 40.150],
  ["M9", 75.080, 41.750],
  ["M9", 75.080, 43.350],
  ["M9", 69.080, 28.950],
  ["M9", 69.080, 30.550],
  ["M9", 69.080, 32.150],
  ["M9", 69.080, 33.750],
  ["M9", 69.080, 35.350],
  ["M9", 69.080, 36.950],
  ["M9", 69.080, 38.550],
  ["M9", 69.080, 40.150],
  ["M9", 69.080, 41.750],
  ["M9", 69.080, 43.350],
  ["M9", 75.080, 68.950],
  ["M9", 75.080, 70.550],
  ["M9", 75.080, 72.150],
  ["M9", 75.080, 73.750],
  ["M9", 75.080, 75.350],
  ["M9", 75.080, 76.950],
  ["M9", 75.080, 78.550],
  ["M9", 75.080, 80.150],
  ["M9", 75.080, 81.750],
  ["M9", 75.080, 83.350],
  ["M9", 69.080, 68.950],
  ["M9", 69.080, 70.550],
  ["M9", 69.080, 72.150],
  ["M9", 69.080, 73.750],
  ["M9", 69.080, 75.350],
  ["M9", 69.080, 76.950],
  ["M9", 69.080, 78.550],
  ["M9", 69.080, 80.150],
  ["M9", 69.080, 81.750],
  ["M9", 69.080, 83.350],
  ["M9", 75.080, 108.950],
  ["M9", 75.080, 110.550],
  ["M9", 75.080, 112.150],
  ["M9", 75.080, 113.750],
  ["M9", 75.080, 115.350],
  ["M9", 75.080, 116.950],
  ["M9", 75.080, 118.550],
  ["M9", 75.080, 120.150],
  ["M9", 75.080, 121.750],
  ["M9", 75.080, 123.350],
  ["M9", 69.080, 108.950],
  ["M9", 69.080, 110.550],
  ["M9", 69.080, 112.150],
  ["M9", 69.080, 113.750],
  ["M9", 69.080, 115.350],
  ["M9", 69.080, 116.950],
  ["M9", 69.080, 118.550],
  ["M9", 69.080, 120.150],
  ["M9", 69.080, 121.750],
  ["M9", 69.080, 123.350],
  ["M9", 117.080, 28.950],
  ["M9", 117.080, 30.550],
  ["M9", 117.080, 32.150],
  ["M9", 117.080, 33.750],
  ["M9", 117.080, 35.350],
  ["M9", 117.080, 36.950],
  ["M9", 117.080, 38.550],
  ["M9", 117.080, 40.150],
  ["M9", 117.080, 41.750],
  ["M9", 117.080, 43.350],
  ["M9", 111.080, 28.950],
  ["M9", 111.080, 30.550],
  ["M9", 111.080, 32.150],
  ["M9", 111.080, 33.750],
  ["M9", 111.080, 35.350],
  ["M9", 111.080, 36.950],
  ["M9", 111.080, 38.550],
  ["M9", 111.080, 40.150],
  ["M9", 111.080, 41.750],
  ["M9", 111.080, 43.350],
  ["M9", 105.080, 28.950],
  ["M9", 105.080, 30.550],
  ["M9", 105.080, 32.150],
  ["M9", 105.080, 33.750],
  ["M9", 105.080, 35.350],
  ["M9", 105.080, 36.950],
  ["M9", 105.080, 38.550],
  ["M9", 105.080, 40.150],
  ["M9", 105.080, 41.750],
  ["M9", 105.080, 43.350],
  ["M9", 117.080, 68.950],
  ["M9", 117.080, 70.550],
  ["M9", 117.080, 72.150],
  ["M9", 117.080, 73.750],
  ["M9", 117.080, 75.350],
  ["M9", 117.080, 76.950],
  ["M9", 117.080, 78.550],
  ["M9", 117.080, 80.150],
  ["M9", 117.080, 81.750],
  ["M9", 117.080, 83.350],
  ["M9", 111.080, 68.950],
  ["M9", 111.080, 70.550],
  ["M9", 111.080, 72.150],
  ["M9", 111.080, 73.750],
  ["M9", 111.080, 75.350],
  ["M9", 111.080, 76.950],
  ["M9", 111.080, 78.550],
  ["M9", 111.080, 80.150],
  ["M9", 111.080, 81.750],
  ["M9", 111.080, 83.350],
  ["M9", 105.080, 68.950],
  ["M9", 105.080, 70.550],
  ["M9", 105.080, 72.150],
  ["M9", 105.080, 73.750],
  ["M9", 105.080, 75.350],
  ["M9", 105.080, 76.950],
  ["M9", 105.080, 78.550],
  ["M9", 105.080, 80.150],
  ["M9", 105.080, 81.750],
  ["M9", 105.080, 83.350],
  ["M9", 117.080, 108.950],
  ["M9", 117.080, 110.550],
  ["M9", 117.080, 112.150],
  ["M9", 117.080, 113.750],
  ["M9", 117.080, 115.350],
  ["M9", 117.080, 116.950],
  ["M9", 117.080, 118.550],
  ["M9", 117.080, 120.150],
  ["M9", 117.080, 121.750],
  ["M9", 117.080, 123.350],
  ["M9", 111.080, 108.950],
  ["M9", 111.080, 110.550],
  ["M9", 111.080, 112.150],
  ["M9", 111.080, 113.750],
  ["M9", 111.080, 115.350],
  ["M9", 111.080, 116.950],
  ["M9", 111.080, 118.550],
  ["M9", 111.080, 120.150],
  ["M9", 111.080, 121.750],
  ["M9", 111.080, 123.350],
  ["M9", 105.080, 108.950],
  ["M9", 105.080, 110.550],
  ["M9", 105.080, 112.150],
  ["M9", 105.080, 113.750],
  ["M9", 105.080, 115.350],
  ["M9", 105.080, 116.950],
  ["M9", 105.080, 118.550],
  ["M9", 105.080, 120.150],
  ["M9", 105.080, 121.750],
  ["M9", 105.080, 123.350],
  ["M9", 159.080, 28.950],
  ["M9", 159.080, 30.550],
  ["M9", 159.080, 32.150],
  ["M9", 159.080, 33.750],
  ["M9", 159.080, 35.350],
  ["M9", 159.080, 36.950],
  ["M9", 159.080, 38.550],
  ["M9", 159.080, 40.150],
  ["M9", 159.080, 41.750],
  ["M9", 159.080, 43.350],
  ["M9", 153.080, 28.950],
  ["M9", 153.080, 30.550],
  ["M9", 153.080, 32.150],
  ["M9", 153.080, 33.750],
  ["M9", 153.080, 35.350],
  ["M9", 153.080, 36.950],
  ["M9", 153.080, 38.550],
  ["M9", 153.080, 40.150],
  ["M9", 153.080, 41.750],
  ["M9", 153.080, 43.350],
  ["M9", 147.080, 28.950],
  ["M9", 147.080, 30.550],
  ["M9", 147.080, 32.150],
  ["M9", 147.080, 33.750],
  ["M9", 147.080, 35.350],
  ["M9", 147.080, 36.950],
  ["M9", 147.080, 38.550],
  ["M9", 147.080, 40.150],
  ["M9", 147.080, 41.750],
  ["M9", 147.080, 43.350],
  ["M9", 159.080, 68.950],
  ["M9", 159.080, 70.550],
  ["M9", 159.080, 72.150],
  ["M9", 159.080, 73.750],
  ["M9", 159.080, 75.350],
  ["M9", 159.080, 76.950],
  ["M9", 159.080, 78.550],
  ["M9", 159.080, 80.150],
  ["M9", 159.080, 81.750],
  ["M9", 159.080, 83.350],
  ["M9", 153.080, 68.950],
  ["M9", 153.080, 70.550],
  ["M9", 153.080, 72.150],
  ["M9", 153.080, 73.750],
  ["M9", 153.080, 75.350],
  ["M9", 153.080, 76.950],
  ["M9", 153.080, 78.550],
  ["M9", 153.080, 80.150],
  ["M9", 153.080, 81.750],
  ["M9", 153.080, 83.350],
  ["M9", 147.080, 68.950],
  ["M9", 147.080, 70.550],
  ["M9", 147.080, 72.150],
  ["M9", 147.080, 73.750],
  ["M9", 147.080, 75.350],
  ["M9", 147.080, 76.950],
  ["M9", 147.080, 78.550],
  ["M9", 147.080, 80.150],
  ["M9", 147.080, 81.750],
  ["M9", 147.080, 83.350],
  ["M9", 159.080, 108.950],
  ["M9", 159.080, 110.550],
  ["M9", 159.080, 112.150],
  ["M9", 159.080, 113.750],
  ["M9", 159.080, 115.350],
  ["M9", 159.080, 116.950],
  ["M9", 159.080, 118.550],
  ["M9", 159.080, 120.150],
  ["M9", 159.080, 121.750],
  ["M9", 159.080, 123.350],
  ["M9", 153.080, 108.950],
  ["M9", 153.080, 110.550],
  ["M9", 153.080, 112.150],
  ["M9", 153.080, 113.750],
  ["M9", 153.080, 115.350],
  ["M9", 153.080, 116.950],
  ["M9", 153.080, 118.550],
  ["M9", 153.080, 120.150],
  ["M9", 153.080, 121.750],
  ["M9", 153.080, 123.350],
  ["M9", 147.080, 108.950],
  ["M9", 147.080, 110.550],
  ["M9", 147.080, 112.150],
  ["M9", 147.080, 113.750],
  ["M9", 147.080, 115.350],
  ["M9", 147.080, 116.950],
  ["M9", 147.080, 118.550],
  ["M9", 147.080, 120.150],
  ["M9", 147.080, 121.750],
  ["M9", 147.080, 123.350],
  ["M9", 195.080, 28.950],
  ["M9", 195.080, 30.550],
  ["M9", 195.080, 32.150],
  ["M9", 195.080, 33.750],
  ["M9", 195.080, 35.350],
  ["M9", 195.080, 36.950],
  ["M9", 195.080, 38.550],
  ["M9", 195.080, 40.150],
  ["M9", 195.080, 41.750],
  ["M9", 195.080, 43.350],
  ["M9", 189.080, 28.950],
  ["M9", 189.080, 30.550],
  ["M9", 189.080, 32.150],
  ["M9", 189.080, 33.750],
  ["M9", 189.080, 35.350],
  ["M9", 189.080, 36.950],
  ["M9", 189.080, 38.550],
  ["M9", 189.080, 40.150],
  ["M9", 189.080, 41.750],
  ["M9", 189.080, 43.350],
  ["M9", 195.080, 68.950],
  ["M9", 195.080, 70.550],
  ["M9", 195.080, 72.150],
  ["M9", 195.080, 73.750],
  ["M9", 195.080, 75.350],
  ["M9", 195.080, 76.950],
  ["M9", 195.080, 78.550],
  ["M9", 195.080, 80.150],
  ["M9", 195.080, 81.750],
  ["M9", 195.080, 83.350],
  ["M9", 189.080, 68.950],
  ["M9", 189.080, 70.550],
  ["M9", 189.080, 72.150],
  ["M9", 189.080, 73.750],
  ["M9", 189.080, 75.350],
  ["M9", 189.080, 76.950],
  ["M9", 189.080, 78.550],
  ["M9", 189.080, 80.150],
  ["M9", 189.080, 81.750],
  ["M9", 189.080, 83.350],
  ["M9", 195.080, 108.950],
  ["M9", 195.080, 110.550],
  ["M9", 195.080, 112.150],
  ["M9", 195.080, 113.750],
  ["M9", 195.080, 115.350],
  ["M9", 195.080, 116.950],
  ["M9", 195.080, 118.550],
  ["M9", 195.080, 120.150],
  ["M9", 195.080, 121.750],
  ["M9", 195.080, 123.350],
  ["M9", 189.080, 108.950],
  ["M9", 189.080, 110.550],
  ["M9", 189.080, 112.150],
  ["M9", 189.080, 113.750],
  ["M9", 189.080, 115.350],
  ["M9", 189.080, 116.950],
  ["M9", 189.080, 118.550],
  ["M9", 189.080, 120.150],
  ["M9", 189.080, 121.750],
  ["M9", 189.080, 123.350],
  ["M9", 237.080, 28.950],
  ["M9", 237.080, 30.550],
  ["M9", 237.080, 32.150],
  ["M9", 237.080, 33.750],
  ["M9", 237.080, 35.350],
  ["M9", 237.080, 36.950],
  ["M9", 237.080, 38.550],
  ["M9", 237.080, 40.150],
  ["M9", 237.080, 41.750],
  ["M9", 237.080, 43.350],
  ["M9", 231.080, 28.950],
  ["M9", 231.080, 30.550],
  ["M9", 231.080, 32.150],
  ["M9", 231.080, 33.750],
  ["M9", 231.080, 35.350],
  ["M9", 231.080, 36.950],
  ["M9", 231.080, 38.550],
  ["M9", 231.080, 40.150],
  ["M9", 231.080, 41.750],
  ["M9", 231.080, 43.350],
  ["M9", 225.080, 28.950],
  ["M9", 225.080, 30.550],
  ["M9", 225.080, 32.150],
  ["M9", 225.080, 33.750],
  ["M9", 225.080, 35.350],
  ["M9", 225.080, 36.950],
  ["M9", 225.080, 38.550],
  ["M9", 225.080, 40.150],
  ["M9", 225.080, 41.750],
  ["M9", 225.080, 43.350],
  ["M9", 237.080, 68.950],
  ["M9", 237.080, 70.550],
  ["M9", 237.080, 72.150],
  ["M9", 237.080, 73.750],
  ["M9", 237.080, 75.350],
  ["M9", 237.080, 76.950],
  ["M9", 237.080, 78.550],
  ["M9", 237.080, 80.150],
  ["M9", 237.080, 81.750],
  ["M9", 237.080, 83.350],
  ["M9", 231.080, 68.950],
  ["M9", 231.080, 70.550],
  ["M9", 231.080, 72.150],
  ["M9", 231.080, 73.750],
  ["M9", 231.080, 75.350],
  ["M9", 231.080, 76.950],
  ["M9", 231.080, 78.550],
  ["M9", 231.080, 80.150],
  ["M9", 231.080, 81.750],
  ["M9", 231.080, 83.350],
  ["M9", 225.080, 68.950],
  ["M9", 225.080, 70.550],
  ["M9", 225.080, 72.150],
  ["M9", 225.080, 73.750],
  ["M9", 225.080, 75.350],
  ["M9", 225.080, 76.950],
  ["M9", 225.080, 78.550],
  ["M9", 225.080, 80.150],
  ["M9", 225.080, 81.750],
  ["M9", 225.080, 83.350],
  ["M9", 237.080, 108.950],
  ["M9", 237.080, 110.550],
  ["M9", 237.080, 112.150],
  ["M9", 237.080, 113.750],
  ["M9", 237.080, 115.350],
  ["M9", 237.080, 116.950],
  ["M9", 237.080, 118.550],
  ["M9", 237.080, 120.150],
  ["M9", 237.080, 121.750],
  ["M9", 237.080, 123.350],
  ["M9", 231.080, 108.950],
  ["M9", 231.080, 110.550],
  ["M9", 231.080, 112.150],
  ["M9", 231.080, 113.750],
  ["M9", 231.080, 115.350],
  ["M9", 231.080, 116.950],
  ["M9", 231.080, 118.550],
  ["M9", 231.080, 120.150],
  ["M9", 231.080, 121.750],
  ["M9", 231.080, 123.350],
  ["M9", 225.080, 108.950],
  ["M9", 225.080, 110.550],
  ["M9", 225.080, 112.150],
  ["M9", 225.080, 113.750],
  ["M9", 225.080, 115.350],
  ["M9", 225.080, 116.950],
  ["M9", 225.080, 118.550],
  ["M9", 225.080, 120.150],
  ["M9", 225.080, 121.750],
  ["M9", 225.080, 123.350],
]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of release 2.0 lie in handoff/rfd4 and equal the ones that make
# rfd4-views writes from the derivative's final layout. The ports and their
# order are those of release 1.1, so its pin-order file serves.
[[rebuilt]]
committed = "handoff/rfd4/recifo_rfd.lef"
built     = "build/rfd4/views/recifo_rfd.lef"

[[rebuilt]]
committed = "handoff/rfd4/recifo_rfd_*.lib"
built     = "build/rfd4/views/recifo_rfd_*.lib"

[[rebuilt]]
committed = "handoff/rfd4/recifo_rfd_*.sdc"
built     = "build/rfd4/views/recifo_rfd_*.sdc"

[[rebuilt]]
committed = "flow/pin_order.cfg"
built     = "build/rfd4/views/pin_order.cfg"
