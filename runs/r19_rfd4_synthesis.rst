..
   ============================================================================
   r19_rfd4_synthesis.rst  Trial synthesis and outline of rfd4
   ============================================================================

=========================================
R19 Trial synthesis and outline of rfd4
=========================================

The four-lane derivative ``rfd4`` is the frozen RTL of release 1.1 with
``LANES`` = 4 and no other change (``rfd4/rtl.patch``). R19 synthesized it
at the slow corner against 678 ps with the synthesis script of release 1.1
(``make rfd4-synth``, commit 6c6ed27), in 20 s and 1.0 GB. The frozen RTL was
synthesized again in the same working tree for comparison.

Cells
=====

The derivative came to 111,797 cells, 2,000 to 2,700 more than the plan's
109,100 to 109,800 and just above the sign-off command's capacity of about
110,000 cells on this machine. The following table gives the totals.

====================== ========= ========= ========== ===============
Netlist                Cells     Registers Area (um2) Clock missed by
====================== ========= ========= ========== ===============
R01, LANES = 4          112,121   18,540   19,388.6   75 ps
Frozen, LANES = 3        85,188   17,760   16,414.7   62 ps
rfd4, LANES = 4         111,797   20,182   19,617.7   50 ps
====================== ========= ========= ========== ===============

The area is synthesis' own, with plain flops. The clock figure is its
estimate of the layout, with wires by fan-out and no repair. R01
synthesized an earlier RTL (commit f5d965c).

The following table gives the cells that enter floorplanning by unit, each
flop counted as its scan twin (``scripts/outline.tcl``). The 14 macros are
left out.

========= ============= ========== =========== ==========
Unit       Frozen cells        um2  rfd4 cells        um2
========= ============= ========== =========== ==========
Lanes            52,566    7,794.7      77,236   11,025.6
u_sbrf            5,920    1,479.8       8,038    1,668.1
u_obuf            9,069    1,476.2       8,743    1,436.8
u_fetch           6,643    1,465.8       6,663    1,462.5
u_gate            5,338    1,077.6       5,332    1,079.3
u_wm              2,330      530.2       2,443      532.2
u_cfg             1,707      338.0       1,708      338.1
u_disp              450       88.0         451       88.9
u_tbuf              256       11.2         257       11.2
u_reset              15        4.9          18        5.3
top                 880       48.8         894       47.0
Total            85,174   14,315.4     111,783   17,695.0
========= ============= ========== =========== ==========

The fourth lane and its register-file write port cost 26,609 cells. Each
lane came to 19,309 cells against about 17,500 at three lanes, 10 % more,
where the plan had taken the lane as unchanged. The register file grew by
2,118 cells for its fourth write port. No unit was cut, padded or changed
to reach a count.

Outline
=======

The outline follows from this netlist by the rule of release 1.0 (Recifo-RFD
Design Specification, section 5.1)::

   A_core = (17,695.0 + 3,464.4) / 0.62 = 34,128.0 um2
   W      = 490 x 0.54 = 264.600 um, H = 132.300 um
   die    = 35,006.6 um2
   core   = 262.44 x 130.14 um = 34,153.9 um2, utilization 61.95 %

The same script gives 243.000 x 121.500 um for the frozen netlist, the
released outline. The derivative's die is 18.6 % larger than release 1.1's,
against the plan's 259 x 130 um from a scaled area. The floorplan script
of the first layout read 61.95 % at this outline.

Not checked
===========

The synthesis estimate is no layout timing. Peak memory of a sign-off of
this size is measured at the first whole ``rfd4`` sign-off.
