..
   ============================================================================
   r20_rfd4_first_layout.rst  First placement and routing of rfd4
   ============================================================================

==========================================
R20 First placement and routing of rfd4
==========================================

R20 took the R19 netlist through the flow of release 1.1 at the fixed
outline of 264.600 x 132.300 um, with the floorplan, pin, spare, scan and
repair scripts unchanged. The floorplan script read 61.95 % utilization,
the spare script placed 73 groups (1,095 cells, farthest site 19.93 um from
a group) and the scan stitch built 16 chains of 1,231 flops and the ring
chain of 486. The runs were made in the working tree of commits 6c6ed27 to
33079cf, 8 threads, about four minutes from floorplan to GDS.

Tile-buffer read
================

Each read bit of the tile buffer drives the tile register of all four lanes
and has no spare cycle. It was read first. With the floorplan of release
1.1 the placer put lane 0 along the west edge, and its tile registers came
to 206.1 um from the tile-buffer pins, against 143.8 um for the farthest
lane of release 1.1 (``scripts/tile_reach.tcl`` on each layout's global
placement). A band for the four lanes' parse units, which hold the tile
registers and the parse loop, was then put under the tile-buffer macros
(``rfd4/regions.tcl``, 2,302 um\ :sup:`2` at 60 %, x 161.0 to 232.4 um,
y 36.8 to 90.5 um). The rest of each lane follows it west to the register
file. The following table gives the placed figures at SS in the func mode,
with scan flops, clock gates, the 5 % derate and 20 ps of uncertainty,
clocks ideal (``scripts/placed_timing.tcl``).

================================ =========== =========== ============= ============
Figure                           rfd (R16)   rfd4, free  rfd4, band    rfd4, record
================================ =========== =========== ============= ============
Farthest tile-register load (um) 143.8       206.1       64.2          71.2
Tile-read setup slack (ps)       +316.8      +234.1      +365.0        +361.8
Worst setup slack (ps)           +17.7       +5.8        +18.8         +16.3
Total negative slack (ps)        0           0           0             0
================================ =========== =========== ============= ============

The last column is the layout of record, after the macro move below and the
grid change of R23. The
tile read keeps more than half a period, so the lane pipeline needs no
change and its 13-cycle limit stands. Placed timing is 16.3 ps positive,
well inside the bar of 5 % of the period (-33.9 ps). The worst paths are
the lanes' transform stages, as at three lanes. The sign-off command's
early check passed the placed layout (taps on all 124,283 cells).

Routing
=======

The first routing stopped after eight rounds with 741 violations, all on
M4 along the pin edges of tile macros 2 and 3 against the macros' own
supply bars. The column plan had put them at other offsets from the M4 and
M5 tracks than in release 1.1 (modulo 0.432 um, 108 and 54 nm against 162
and 378 nm), while macros 0 and 1 kept release 1.1's offsets and routed
clean. ``rfd4/macros.tcl`` now moves each tile macro by whole sites to the
offset that its orientation had in release 1.1 (macro 2 one site east,
macro 3 two sites west). The router then closed with no violation.

The following table gives the flow's own figures along the first routed
run and along the layout of record, whose clock-tree step (R21), ECO
margin (R22) and grid (R23) were changed after the first sign-off.

=============================== ============== ==============
Stage, setup / hold (ps)        First routed   Of record
=============================== ============== ==============
Clock tree                      +3.7 / +8.8    +2.7 / +3.4
Global route, after repair      +5.2 / -1.8    +2.2 / -1.6
ECO, extracted wires            +15.0 / +8.5   +23.1 / +5.1
Overflow, global route (tracks) 45             108
Nets touched by the ECO         659            5,339
=============================== ============== ==============

Global routing of the layout of record left 108 tracks of overflow on 108
gcell edges (5 in release 1.1), where the detailed router found room. Both
ECO runs routed clean.

Not checked here
================

Sign-off's figures of this layout are in R21.
