..
   ============================================================================
   r08_signoff_slew.rst  Whole sign-off on the new grid, one slew miss
   ============================================================================

=====================================
R08 Whole sign-off on the new grid
=====================================

The layout of R07 was made again from the floorplan after a change to the
comments of ``flow/pdn.tcl``. It gave the same grid, the same feed points
and the same ECO figures. The flow check, the floorplan checks, the
register-file and SLVT reports and the layout picture then ran on it.

The shift mode of the flow check no longer fails on the 19,649 registers
behind the clock gates. The mode holds ``scan_en`` at 1, which reaches the
250 clock gates' SE pins as well as the 17,760 scan flops, and OpenSTA
passes no rising edge through a gate whose SE is constant. In the shift
sessions of ``scripts/flow_check.tcl`` the constant is now set on the scan
flops' SE pins alone, so every gate passes its clock with its own delay, as
in the func mode. A generated clock on each gate output was tried first. It
left 398 scan inputs unconstrained and gave the gated clocks no source
latency, which drops the clock tree up to each gate, so it was not kept. The check was then run on a copy of the routed DEF in which one
register behind a gate, ``g_lane[0].u_lane.u_dequant.coef_ac[0]``, had lost
its clock pin. It failed as it should, and exited 1.

::

   FAIL unconstrained        3 unconstrained endpoints in mode shift
   flow_check: 10 passed, 1 failed

The following table gives the flow check of the routed block.

=============== ================= ============== ===================
Session         Unconstrained     Router DRC     Slack (extracted)
=============== ================= ============== ===================
func, SS        0                 0              setup +19.6 ps
func, FF        0                 0              hold +8.4 ps
shift, SS       0 (19,649 in R06) 0              setup +1,893.3 ps
shift, FF       0 (19,649 in R06) 0              hold +8.4 ps
=============== ================= ============== ===================

The floorplan checks passed 19 of 19, among them a new one that holds the
die to the frozen outline of ``flow/config.mk``. With a width of 240.000 um
in a copy of the settings, that check failed as it should. The SLVT share
was 10.2 %.

The whole sign-off (``--record``) gave SIGNOFF FAIL with 27 checks passed
and electrical failed.

::

   FAIL  electrical   11 of 13 items passed, 452 s
           fail slew/func/SS: 1 pins over; worst hold24032/Y 0.4261 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold24032/Y 0.4261 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1233 s
   SIGNOFF FAIL rfd (not signed off): 27 passed; failed: electrical; ...

hold24032 is an HB1xp67 that the hold repair at global route put in front
of ``waddr_in[2]`` of ``u_obuf.g_ram[6]``, ``[7]`` and ``[8]``, 15 fF of
macro pins across two pin channels (19 fF with the wire). Hold repair sizes
its cells at the fast corner, where the slew was 0.18 ns. The script that
moves hold cells into the pin channels had also put it beside the pins of
g_ram[8], 20 to 26 um from the other two. R06 had passed electrical.

IR drop passed at 1.40 % on VDD and 1.29 % on VSS, as in R07. Setup was
+19.6 ps at SS in the func mode and hold +8.4 ps at FF. The DRC check
passed, with 128,563 markers in 14 rules that stock blocks break too and
are not judged (52,891 in 13 rules in R06). The rise comes from the added
cuts of V4, V5 and V7 (the rules V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2,
which want a cut as wide as the metal above it), and GATE.S.1 (11 markers)
is the new rule. The deck ran on 65 of the 325 windows.
