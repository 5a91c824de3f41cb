..
   ============================================================================
   r18_release_1_2.rst  Release 1.2 sign-off of both levels
   ============================================================================

==========================================
R18 Release 1.2 sign-off of both levels
==========================================

The repository was cloned afresh at the release commit 516de09, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` was run once. It synthesized the frozen RTL and
built release 1.1's layout, applied the patches of ``eco/`` to a copy,
synthesized the patched RTL, ran the ECO stage on release 1.1's final
database, wrote the views of both layouts, ran the project's own checks on
both layouts side by side and then the whole sign-off of each level, ``rfd``
first and ``rfd_eco`` second, each with the release bars. The run took
6,540 (109.0 minutes) s, and ``make signoff`` ended with "signoff and own checks passed",
exit 0. The clone lay where sign-off finds the lock, so both lock items
were judged.

The ECO stage logged the same lines as in R17 (22 spares in groups 19, 26
and 33, 49 nets touched, 27 wires taken up), and every committed view of
both levels equals the built one (rebuilt, 8 of 8 at each level).

Sign-off
========

Both levels passed with nothing open::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd_eco: 31 passed; not applicable: antenna, levels, faults

   rfd_eco goals        cells_added 0, cells_removed 0, cells_moved 0,
                        cells_resized 0 (each at most 0), nets_rerouted 49
                        (at most 49)
   rfd_eco frozen       placement, base_layers, pins, pin_order, outline:
                        0 changes each
   rfd_eco slack        setup/func/SS 0.017901 ns, hold/func/FF 0.009142 ns,
                        setup/shift/SS 1.9631 ns
   rfd_eco ir drop      VDD 1.3979 %, VSS 1.2896 %
   rfd_eco mutants      all 29 of 30 caught, control 20 of 20

The record check compared each level with its rows of
``runs/signoff.csv`` (R10 for ``rfd``, R17 for ``rfd_eco``), and every
figure lay within its tolerance. Release 1.1's figures equal those of its
release run R16. The following table sets the two levels of this run side
by side.

========================== ================ ================
Figure                     ``rfd``          ``rfd_eco``
========================== ================ ================
Setup slack, func, SS      +17.9 ps         +17.9 ps
Hold slack, FF / SS        +9.1 / +20.3 ps  +9.1 / +20.3 ps
Shift setup, SS            +1,964.2 ps      +1,963.1 ps
Port-register skew         12.0 ps          12.0 ps
Clock-pin slew, TT         47.1 ps          47.1 ps
IR drop, VDD / VSS         1.40 / 1.29 %    1.40 / 1.29 %
Power, TT                  188.17 mW        188.18 mW
Routed cells               102,734          102,734
Cell area                  15,818 um2       15,818 um2
Wire length                698,836 um       699,618 um
Registers                  17,760           17,763
Timed / excepted endpoints 75,182 / 872     75,188 / 876
Synthesis cells            85,174           85,167
Coverage, lines            848 of 848       857 of 857
Coverage, branches         289 of 289       293 of 293
Mutants                    29 of 30, 20 of  29 of 30, 20 of
                           20 in control    20 in control
Nets rerouted              --               49
========================== ================ ================

The fix adds three registers, six timed endpoints (four of them under the
crossing exceptions) and 782 um of wire, and it loads one ``core_clk`` and
one ``ring_clk`` leaf with the new flops. The shift setup at ``wm_row[21]``
moved by 1.1 ps, and the worst hold at FF now ends on another path (+9.14
ps against +9.12 ps). The surviving mutant is the known one in ``rtl/rfd_sync.sv``
at both levels, and the draw picked none of the new lines.

Own checks
==========

The project's own checks ran on both layouts in the same ``make`` call,
and all passed.

=============================== =================================== ===================================
Check                           Release 1.1 (``rfd``)               Release 1.2 (``rfd_eco``)
=============================== =================================== ===================================
Timing models                   both corners pass                   both corners pass
Abstract                        check_abstract 6 of 6,              check_abstract 6 of 6,
                                check_abstract_access 7 of 7        check_abstract_access 7 of 7
Abstract, negative test         fails on the release 1.0 abstract   fails on the release 1.0 abstract
                                and on seeded faults, as it must    and on seeded faults, as it must
Hand-off timing sessions        setup SS +13.2 ps, shift +1,565.5   setup SS +13.2 ps, shift +1,565.5
                                ps, hold FF +9.1 ps, equal to the   ps, hold FF +9.1 ps, equal to the
                                flow check                          flow check
Top-level trial                 6 of 6, 1,168 of 1,168 pins         6 of 6, 1,168 of 1,168 pins
                                joined, worst setup +0.7 ps         joined, worst setup +0.7 ps
                                (``wm_row[21]``)                    (``wm_row[21]``)
Scan shift simulation           17 chains pass                      17 chains pass
Four-state reset simulation     pass on the frozen RTL              pass on the patched RTL, ERROR
                                                                    read 0 and known after both resets
Equivalence                     synthesis (32 s) and layout (35 s)  patched synthesis (32 s), fixed
                                netlists equal to the RTL           layout against it (56 s)
Floorplan check                 19 of 19                            19 of 19, on release 1.1's
                                                                    floorplan and placement
Spare check                     6 of 6 placed, 7 of 7 final, 69     8 of 8, 22 spares used in groups
                                full groups, farthest site 19.84    19, 26 and 33, 66 full groups,
                                um                                  farthest site 36.05 um
Spare check, negative tests     three faulty layouts fail           three faulty lists of used spares
                                                                    fail
SLVT share                      11.1 % of 102,734 cells             11.1 % of 102,734 cells
New cases on release 1.1        --                                  read_error fails on the frozen
                                                                    RTL and on release 1.1's netlist
                                                                    (19 failures each), basic passes
Register file                   write +77.2 ps, read +141.7 ps      write +77.2 ps, read +141.7 ps
                                setup at SS, +11.0 / +18.6 ps hold  setup at SS, +11.0 / +18.6 ps hold
                                at FF                               at FF
=============================== =================================== ===================================

Not run or not judged: the direct equivalence of the fixed layout with the
patched RTL by the project's checker, which ended with no answer in R17
(``make eco-equivalence-layout``, listed as open).
