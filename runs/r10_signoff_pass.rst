..
   ============================================================================
   r10_signoff_pass.rst  Final layout and whole sign-off
   ============================================================================

===================================
R10 Final layout and whole sign-off
===================================

The layout of R09, with the repair of slew limits after each hold repair,
was made from the floorplan through its ECO and finish (``make finish
views``). The grid and the feed points were the same as in R07. The router
closed to 0 violations, and global routing ended with no overflow.

The flow check and the floorplan checks (``make flow-check checks``) passed.
The following table gives the flow check.

=============== =============== ============ ===================
Session         Unconstrained   Router DRC   Slack (extracted)
=============== =============== ============ ===================
func, SS        0               0            setup +19.0 ps
func, FF        0               0            hold +8.4 ps
shift, SS       0               0            setup +1,892.8 ps
shift, FF       0               0            hold +8.4 ps
=============== =============== ============ ===================

The floorplan checks passed 19 of 19, with 61.77 % utilization at the
floorplan and the die at the frozen 243.000 x 121.500 um. The register-file
report gave the following, with extracted wires.

================================ ==================== ==================
Figure                           SS                   FF
================================ ==================== ==================
Cells, area                      5,858, 1,473.7 um2   --
SLVT cells                       17 (0.3 %)           --
Write paths, worst slack         +95.4 ps (setup)     +10.8 ps (hold)
Read paths, worst slack          +120.8 ps (setup)    +17.7 ps (hold)
================================ ==================== ==================

SLVT cells are 10.2 % of 102,405 cells (limit 28 %). The layout picture
(``doc/images/rfd_layout.png``, 940 px wide) was drawn from the routed DEF
by ``scripts/layout_image.tcl``.

The whole sign-off (``signoff run signoff/rfd.toml --record``) passed and
wrote ``runs/signoff.csv``. It took 23 minutes.

::

   PASS  electrical   13 of 13 items passed, 429 s
   PASS  slack        36 of 36 items passed, 433 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1368 s
   SIGNOFF PASS rfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir/drop/VDD         1.398 % (at most 2), 9.79 mV at u_obuf.g_ram[3].u_ram.u_macro (66.334, 100.32)
   ir/drop/VSS         1.29 % (at most 2), 9.03 mV at u_obuf.g_ram[5].u_ram.u_macro (91.012, 100.32)
   slack/setup/func/SS 0.019019 ns, g_lane[1].u_lane.u_unpack.lvl_ac[138] to g_lane[1].u_lane.u_dequant.coef_ac[198]
   slack/hold/func/FF  0.00839 ns, u_obuf.win_data[590] to u_obuf.win_data[586] (SI)
   clocks/port_skew/func/SS/core_clk 0.013195 ns (at most 0.0339), 0 of 1133 port registers over
   clocks/slew/func/TT 45.003 ps (at most 60), 0 of 17760 pins over

The following table compares the whole sign-off of R06 with this one.

============================== ====================== ======================
Figure                         R06                    R10
============================== ====================== ======================
Verdict                        FAIL (structure, ir,   PASS
                               record)
Setup WNS, SS func / shift     +17.4 ps / +1,964.8 ps +19.0 ps / +1,954.5 ps
Hold WNS, FF func / shift      +9.0 ps / +9.0 ps      +8.4 ps / +8.4 ps
Clock skew, port skew          46.8 ps, 15.3 ps       40.1 ps, 13.2 ps
Clock-pin slew, TT             47.6 ps                45.0 ps
Cell area, wire length         15,683 um2, 690,500 um 15,690 um2, 694,388 um
Power, of which macros         188.0 mW, 132.0 mW     187.9 mW, 132.1 mW
IR drop, VDD / VSS             3.02 % / 3.04 %        1.40 % / 1.29 %
============================== ====================== ======================

The DRC check ran its deck on 65 of the die's 325 windows, and left 128,726
markers in 14 rules that stock blocks break too unjudged. The power and the
IR drop rest on the kit's Liberty power of the fakeregfile macros, so they
are estimates. The scan shift simulation, the four-state reset simulation
and the equivalence targets (``make scan-sim xsim equivalence``) were not
run on this layout.
