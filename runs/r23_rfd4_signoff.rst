..
   ============================================================================
   r23_rfd4_signoff.rst  Grid of rfd4 and its first SIGNOFF PASS
   ============================================================================

==============================================
R23 Grid of rfd4 and its first SIGNOFF PASS
==============================================

R22 failed the static drop alone, at the tops of the window-buffer pin
channels. Each channel is about 6 um wide and loses 1 um to each macro's
halo, and at the core M5 pitch of release 1.1 (2.7 um) the channels of
``rfd4`` held one or two straps of each rail, as the macro columns fell on
the wider core. The channel between ``u_obuf.g_ram[6]`` and ``g_ram[7]``
had one VDD strap. ``rfd4/pdn.tcl`` is release 1.1's grid with the core M5
straps at 1.8 um, so every channel holds at least two of each rail
(commit 8556bc9). The other layers, the macro straps and the supply sites
are unchanged.

The layout was rebuilt from the floorplan with the flow of commit 8556bc9,
and ``signoff run signoff/rfd4.toml -j 4 --record`` judged it alone, in
the working tree of that commit, while the own checks of ``rfd4`` ran
beside it. It took 3,834 s (63.9 minutes) with a peak of 23.5 GB
in its own processes and ended in SIGNOFF PASS.

Grid
====

The denser M5 cost routing room. The following table gives the flow's
figures before and after the change.

=============================== ============== ==============
Figure                          M5 at 2.7 um   M5 at 1.8 um
=============================== ============== ==============
Overflow, global route (tracks) 55             108
Placed setup at SS (ps)         +17.4          +16.3
ECO, setup / hold (ps)          +14.1 / +8.8   +23.1 / +5.1
Delay cells taken off by ECO    63             565
Router violations               0              0
=============================== ============== ==============

The following table gives the drop.

===== ======= ================== =========================================
Rail  R22     R23                Worst point in R23
===== ======= ================== =========================================
VDD   2.18 %  1.69 % (11.85 mV)  ``u_obuf.g_ram[6]``, (108.5, 111.1) um
VSS   1.25 %  1.19 % (8.30 mV)   ``u_obuf.g_ram[8]``, (133.5, 111.1) um
===== ======= ================== =========================================

The worst point is now a window-buffer macro, as in release 1.1, and the
VDD figure lies under the plan's estimate of 1.81 % there (DR-24).

Sign-off
========

The following table gives the main figures of R23, which ``--record``
wrote to ``runs/signoff.csv`` as ``rfd4``'s rows.

=============================== ==============================
Figure                          R23
=============================== ==============================
Setup, SS, func                 +22.1 ps
Hold, FF and SS                 +5.2 and +19.0 ps
Scan shift setup, SS            +1,967.0 ps
Port-register skew              15.2 ps
Clock-pin slew, TT              43.3 ps
Power, TT (macros)              205.5 mW (131.9 mW), estimate
Placed cells                    133,959
Cell area                       19,593.2 um2, 67.94 % with the macros
Wire length                     933,218 um
Coverage, mutants               100 % lines and branches, 29 of 30
DRC, LVS, router                pass, pass, 0 violations
=============================== ==============================

Every own check of release 1.1 passed on this layout: scan shift through
17 chains (16 of 1,231 flops and the ring chain of 486), four-state reset,
both equivalence proofs, floorplan (19 of 19, 62.00 %) and spare checks
(6 of 6 placed, 7 of 7 final) with the negative tests, SLVT share (13.2 %
of 133,959 cells), tile reach (71.2 um), the views' checks, the abstract
access check and its negative test, the top-level trial (worst input setup
+27.8 ps at ``wm_row[8]``, output setup +102.0 ps) and the worst-case
throughput runs. The register-file report gave 1,653.7 um2 with 5 SLVT
cells, +83.7 ps (write) and +125.8 ps (read) of setup at SS, and +5.2 ps
and +16.7 ps of hold at FF.

Not checked
===========

This sign-off ran in the working tree and not from a clean checkout, and
not with ``rfd`` and ``rfd_eco`` in one ``make signoff``. No release bars
were applied, and ``rfd4``'s views are not committed.
