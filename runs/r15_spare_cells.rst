..
   ============================================================================
   r15_spare_cells.rst  Spare-cell groups and the first sign-off with them
   ============================================================================

========================================================
R15 Spare-cell groups and the first sign-off with them
========================================================

The layout of releases 1.0 and 1.0.1 held no spare cell, so a late
functional fault could only be fixed with new base layers. Commit 76b0e63
added ``flow/spares.tcl``, which places 69 groups of 15 cells after the tap
cells and before global placement (Recifo-RFD Design Specification, section
5.5), and ``scripts/check_spares.py``, which the floorplan check runs on the
placed and the final layout. The RTL, constraints, outline, pins and pin
order did not change. R15 rebuilt the layout from the floorplan on, wrote the
views and ran ``make signoff SIGNOFF_ARGS=--record`` in the working tree of
commit 190f406, with the new views copied into ``handoff/``. It took
75.0 minutes.

Placement
=========

The groups were judged at placement and global route against the same
flow without them, before detailed routing. The flow's figures were close,
so the run went on to routing.

=============================== ============== ==============
Figure                          Without spares With spares
=============================== ============== ==============
Placement repair, final WNS     +13.99 ps      +15.10 ps
Placed setup at SS, func        +17.6 ps       +17.7 ps
Global route, setup / hold      +7.1 / +10.0   +7.0 / +9.8
Global route overflow           2 tracks       2 tracks
ECO, setup / hold               +15.0 / +8.3   +14.8 / +3.3
=============================== ============== ==============

The spare check passed on both layouts: 69 full groups, 1,035 cells, the
farthest of 1,654,157 sites 19.84 um from a group, ties and open outputs as
planned, every spare fixed, none on a clock or scan net, and none moved or
changed between placement and the final layout. The timing repair left the
tie cells' outputs as they were and said so once a step (138 constant
outputs of dont_touch cells). The clock tree builder accepted the spare
flops, whose clock pins are tied.

Lane regions
============

Lane 2 was placed as a U round lane 0, along the west and the south edge.
Since the placement was redone, a region for each lane was tried once, at
placement, with lane 0 nearest the dispatch in the east and lane 2 at the
west edge, side by side under the register-file band, each as wide as its
share of the lanes' area and 68 % full (commit 9aa9f8d). The output buffer's
logic was pushed into the west column and the port strip, and global routing
failed.

=============================== ============== ==============
Figure                          Free lanes     Lane regions
=============================== ============== ==============
Placed setup at SS, func        +17.7 ps       +16.3 ps
Cells resized in the repair     23,856         60,558
First global route overflow     9,366 tracks   105,108 tracks
Final global route overflow     2 tracks       22,758 tracks,
                                               failed (GRT-0116)
=============================== ============== ==============

Both figures were worse, so the regions were taken out again (commit
e897c9c) and the lanes stay free.

Sign-off
========

The whole sign-off failed on one item::

   FAIL  electrical   12 of 13 items passed
         port_buffers: 1 ports meet logic with no buffer or pad between: win_ready
   SIGNOFF FAIL rfd (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, antenna, levels, faults, record

Timing-driven global placement had taken the buffer of ``win_ready`` out,
so the port drove an OR and an OA gate directly. The other 28 checks
passed, among them structure, crossings, constrained, equiv and rtl, so the
spares need no entry in the sign-off configuration. The record figures were
written anew with ``--record``. They moved little against the record of
R10, and that file was not committed.

================== ============ ============
Figure             R10 record   R15
================== ============ ============
Setup slack        +19.0 ps     +20.6 ps
Hold slack         +8.4 ps      +8.3 ps
Cell area          15,689.7 um2 15,732.4 um2
Wire length        694,388 um   689,200 um
Power              187.85 mW    187.81 mW
================== ============ ============

The top-level trial failed one of its six items::

   FAIL signals     1165 of 1168 block signal pins joined to their top port
        axi_araddr[11]: the block pin and the top port are not joined (0 routing shapes)
        axi_rresp[1]: the block pin and the top port are not joined (0 routing shapes)
        axi_rvalid: the block pin and the top port are not joined (0 routing shapes)

The three ports' buffers had been placed 26 to 50 um from their pins, so the
ports' own M5 wires ran that far into the block, and the abstract's pins
with them (``axi_rresp[1]`` from y = 70.85 to 121.5 um). The trial's router
left the three nets without a wire and reported no violation. The ring
outputs' buffers lay even 189 um from their pins, on M4. Every other own
check passed: the view checks, the abstract checks and their negative
test, the scan shift simulation, the four-state simulation, both
equivalence checks, the floorplan and spare checks, the spare check's
negative test and the SLVT share (10.0 %).

Fix
===

Commit c6a46be adds ``flow/port_buffers.tcl`` before the placement repair.
A port whose net meets logic gets a buffer again, the buffers of every port
are moved to its pin for detailed placement to legalize, and every port net
is made dont_touch. On a trial build of that commit one port (``win_ready``)
got a buffer back, the farthest port buffer lay 26.1 um from its pin after
detailed placement, against 189.3 um before, and the top-level trial joined
all 1,168 pins. The ECO ended at +15.0 ps setup and +9.2 ps hold in the
flow's timing. The release run R16 signed off that layout.
