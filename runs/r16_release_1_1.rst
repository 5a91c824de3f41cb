..
   ============================================================================
   r16_release_1_1.rst  Release 1.1 sign-off with the release bars
   ============================================================================

==============================================
R16 Release 1.1 sign-off with the release bars
==============================================

The repository was cloned afresh at the release commit 01b4d9a, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` was run once. It synthesized the RTL, built the
layout with the spare cells and the port buffers at their pins through the
ECO and finish, wrote and checked the hand-off views, ran the project's
own checks and ran the whole sign-off with the release bars. The run took
6,067 s (101.1 minutes), and ``make signoff`` ended with "signoff and own
checks passed", exit 0. The sign-off part alone ran 2,620 s to its last
timed item. The clone lay where sign-off finds the lock, so the lock item
was judged this time.

The final DEF equals, apart from its header lines, the one built in the
working tree from the same inputs, and every committed view equals the
built one (rebuilt, 8 of 8). The abstract, both timing models and all four
SDCs differ from release 1.0.1, because the layout is new. The pin-order
file does not.

The whole sign-off passed with nothing open::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 30 passed; not applicable: frozen, antenna, levels, faults

   slack setup/func/SS          0.017901 ns, g_lane[1].u_lane.u_unpack.lvl_scale[19] to
                                g_lane[1].u_lane.u_dequant.coef_ac[278]
   slack hold/func/FF           0.009119 ns
   slack setup/shift/SS         1.9642 ns, wm_row[21] to u_wm.pin_row[21]
   clocks port_skew/func/SS     0.01201 ns (at most 0.0339), 0 of 1133 port registers over
   clocks slew/func/TT          47.076 ps (at most 60), 0 of 17760 pins over
   ir drop/VDD                  1.3979 % (at most 2), 9.78 mV at u_obuf.g_ram[3].u_ram.u_macro
   ir drop/VSS                  1.2896 % (at most 2), 9.03 mV at u_obuf.g_ram[5].u_ram.u_macro
   power total                  188.2 mW on the run test=workload, mode func, corner TT
   mutants all                  29 of 30 caught
   mutants control              20 of 20 caught

The record check compared the run with ``runs/signoff.csv``, which holds
the figures of R10, and every figure lay within its tolerance, so the
record was not written anew. The layout is new, so the figures moved as
follows.

================== ============ ============
Figure             Record (R10) R16
================== ============ ============
Setup slack        +19.0 ps     +17.9 ps
Hold slack         +8.4 ps      +9.1 ps
Cell area          15,690 um2   15,818 um2
Wire length        694,390 um   698,836 um
Power              187.85 mW    188.17 mW
================== ============ ============

The cell area includes the 1,035 spares (124.8 um\ :sup:`2`), and the power
their leakage. Setup moved by 1.1 ps and the rest by less than 1 %, because
the placement, the tree and the repair were run anew. The routed design
holds 102,734 cells besides taps and fill, against 102,405 in R14.

The project's own checks ran on the same layout in the same ``make`` call,
and all passed.

=============================== ================================================
Check                           Result
=============================== ================================================
Timing models                   both corners pass
Abstract                        check_abstract 6 of 6; check_abstract_access
                                7 of 7; the negative test failed the release
                                1.0 abstract and the seeded faults, as it must
Hand-off timing session         setup SS +13.2 ps and shift +1,565.5 ps, hold
                                FF +9.1 ps, equal to the flow check
Top-level trial                 6 of 6 checks of the routed top, 1,168 of
                                1,168 pins joined, both rails in one piece,
                                0 router violations, every interface figure
                                positive (worst +0.7 ps setup at
                                ``wm_row[21]``, +59.6 ps hold at
                                ``req_y[2]``)
Scan shift simulation           SCAN PASS, 17 chains, core chains of 1,079 to
                                1,080 flops, ring chain 486, 17,760 flops
Four-state simulation           XPROP PASS
Equivalence                     synthesis and layout netlists equivalent
Floorplan check                 19 of 19
Spare check                     6 of 6 placed, 7 of 7 final
Spare check, negative           failed on {spare_reach}, {spare_outputs} and
                                {spare_clock_scan spare_ties}, as it must
SLVT share                      11.1 % of 102,734 cells
Register-file report            setup +77.2 ps (write), +141.7 ps (read) at
                                SS, hold +11.0 ps and +18.6 ps at FF
=============================== ================================================

The top-level trial's setup margin at SS is thin at ``wm_row[21]``
(+0.7 ps) and ``win_ready`` (+2.9 ps), where R13 measured +69.9 and
+21.1 ps. The hold repair put three delay cells, the port buffer among
them, between ``wm_row[21]`` and its pin register, where release 1.0.1
had one::

   input external delay                  697.1
   input1297/Y (HB2xp67_ASAP7_75t_R)      56.3
   hold15157/Y (HB4xp67_ASAP7_75t_R)     104.9
   hold22487/Y (HB1xp67_ASAP7_75t_R)      38.9
   slack (MET)                            13.2

Both figures pass and were left as they are. The flow check and sign-off
differ by 4.7 ps in func setup (+13.2 against +17.9 ps), as they have
before, and sign-off is the figure of record.
