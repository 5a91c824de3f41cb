..
   ============================================================================
   r14_release_1_0_1.rst  Release 1.0.1 sign-off with the release bars
   ============================================================================

=================================================
R14 Release 1.0.1 sign-off with the release bars
=================================================

The repository was cloned afresh at the release commit f78b42a, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` was run once. It synthesized the RTL, built the
layout through the ECO and finish, wrote and checked the hand-off views,
ran the project's own checks, the abstract checks and the top-level trial
among them, and ran the whole sign-off with the release bars. The run took
94.6 minutes (``make signoff`` ended with "signoff and own checks passed",
exit 0), against 41 for R12. Its sign-off part alone ran 2,611 s to its last
timed item. The causes of the longer time were not looked into.

Every committed view came out equal to the built one, and the layout,
the timing models and the SDCs are those of release 1.0:

- The final DEF and netlist are byte-equal to those of R13, built from a
  separate clean build folder.
- The timing models and the four SDCs are byte-equal to those of release
  1.0 (commit 7488fa1). Each SDC names the sha256 of the netlist and of the
  SPEF that it was written from, so the netlist and the extracted
  parasitics are those of release 1.0 too.
- The abstract is byte-equal to the one of R13, committed in ``handoff/``.

The whole sign-off passed with nothing open. Its record check found every
figure equal to ``runs/signoff.csv``, so the record did not move::

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   goals die_area_um2           29524 (at most 29524)
   ir drop/VDD                  1.398 % (at most 2), 9.79 mV at u_obuf.g_ram[3].u_ram.u_macro
   ir drop/VSS                  1.29 % (at most 2), 9.03 mV at u_obuf.g_ram[5].u_ram.u_macro
   slack setup/func/SS          0.019019 ns
   clocks port_skew/func/SS     0.013195 ns (at most 0.0339), 0 of 1133 port registers over
   clocks slew/func/TT          45.003 ps (at most 60), 0 of 17760 pins over
   coverage lines               100 %, 848 of 848 covered
   coverage branches            100 %, 289 of 289 covered
   mutants all                  29 of 30 caught; survivor rtl/rfd_sync.sv:17
   mutants control              20 of 20 caught
   figures: ... synth_cells=85174 die_area_um2=29524 power_mw=187.85
            setup_slack_ns=0.019019 hold_slack_ns=0.00839 throughput_pct=100

The lock item was not applicable, because the clone's folder had no lock
beside it to compare with (R12 ran where it had one, hence 30 checks
there). A second fresh clone of f78b42a, placed where sign-off finds the
lock, ran ``signoff run signoff/rfd.toml --only lock``::

   PASS  lock         2 of 2 items passed

The project's own checks ran on the same layout in the same ``make`` call,
and all passed.

=============================== ================================================
Check                           Result
=============================== ================================================
Timing models                   both corners pass
Abstract                        check_abstract 6 of 6; check_abstract_access
                                7 of 7
Abstract, negative              the access check failed on the release 1.0
                                abstract (clearance, edge_access) and on the
                                seeded faults (full_layers, metal_covered,
                                supply_access), as it must
Hand-off timing session         setup SS +19.0 ps and shift +1,892.8 ps, hold
                                FF +8.4 ps, equal to the flow check
Top-level trial                 6 of 6 checks of the routed top, both rails in
                                one piece, 0 router violations, every
                                interface figure positive (worst +21.1 ps
                                setup at ``win_ready``, +39.1 ps hold at
                                ``req_tag[6]``)
Scan shift simulation           SCAN PASS, 17 chains, core chains of 1,079 to
                                1,080 flops, ring chain 486, 17,760 flops
Four-state reset simulation     XPROP PASS, commit in 14 cycles, window in 34
Equivalence                     synthesis and layout netlists equivalent
Floorplan check                 19 passed, 0 failed
SLVT share                      10.2 % of 102,405 cells (limit 28 %)
Register file                   5,858 cells, 1,473.7 um2, 17 SLVT; setup
                                +112.1 ps write, +126.3 ps read (SS); hold
                                +10.8 ps write, +18.0 ps read (FF)
=============================== ================================================
