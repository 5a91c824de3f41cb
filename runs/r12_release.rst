..
   ============================================================================
   r12_release.rst  Release 1.0 sign-off with the release bars
   ============================================================================

===============================================
R12 Release 1.0 sign-off with the release bars
===============================================

The repository was cloned afresh at the release commit 7488fa1, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` was run once. It synthesized the RTL, built the
layout through the ECO and finish, wrote and checked the hand-off views,
ran the project's own checks, and ran the whole sign-off with the release
bars. The run took 41 minutes.

A first attempt at commit 74a813c was stopped after its view checks,
because the four hand-off SDCs it had built listed the SRAM derates in
another order than the committed ones, so sign-off's rebuilt check would
have failed. The generator now sorts them (commit 7488fa1), and three
generations in a row gave equal files.

The final netlist is byte-equal to that of R11 and R10, and the built
abstract, timing models and SDCs are equal to the committed ones in
``handoff/``. The whole sign-off passed with nothing open, and its record
check found every figure equal to ``runs/signoff.csv``.

::

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 30 passed; not applicable: frozen, antenna, levels, faults

   goals die_area_um2           29524 (at most 29524)
   ir drop/VDD                  1.398 % (at most 2), 9.79 mV at u_obuf.g_ram[3].u_ram.u_macro
   ir drop/VSS                  1.29 % (at most 2), 9.03 mV at u_obuf.g_ram[5].u_ram.u_macro
   slack setup/func/SS          0.019019 ns, g_lane[1].u_lane.u_unpack.lvl_ac[138] to g_lane[1].u_lane.u_dequant.coef_ac[198]
   slack hold/func/FF           0.00839 ns, u_obuf.win_data[590] to u_obuf.win_data[586] (SI)
   slack hold/func/SS           0.025336 ns, g_lane[0].u_lane.u_parse.pointer[1] to pointer[5] (SI)
   slack setup/shift/SS         1.9545 ns, ring_rst_n to u_cfg.u_ring.base[28]
   clocks port_skew/func/SS     0.013195 ns (at most 0.0339), 0 of 1133 port registers over
   clocks slew/func/TT          45.003 ps (at most 60), 0 of 17760 pins over
   coverage lines               100 %, 848 of 848 covered
   coverage branches            100 %, 289 of 289 covered
   mutants all                  29 of 30 caught; survivor rtl/rfd_sync.sv:17
   mutants control              20 of 20 caught

The project's own checks ran on the same layout in the same ``make`` call.
The following table gives their results.

=============================== ================================================
Check                           Result
=============================== ================================================
Timing models                   both corners pass: 1,140 ports timed in the
                                model and the block, 152 figures compared at
                                each corner, none optimistic beyond 2 ps
Abstract                        13 of 13 passed: size, 1,170 pins, pin order,
                                OBS over M1 to M7, read with the kit's LEF
Hand-off timing session         setup SS +19.02 ps (flow check +19.0), hold
                                FF +8.39 ps (+8.4) in func; setup SS
                                +1,892.85 ps (+1,892.8), hold FF +8.39 ps
                                (+8.4) in shift
Scan shift simulation           SCAN PASS, 17 chains, core chains of 1,079 to
                                1,080 flops, ring chain 486, 17,760 flops
Four-state reset simulation     XPROP PASS, commit in 14 cycles, window in 34
Equivalence, synthesis netlist  exit 0 (equivalent), 19 s
Equivalence, layout netlist     exit 0 (equivalent), 21 s
Floorplan check                 19 passed, 0 failed, 61.77 % utilization at
                                the floorplan
SLVT share                      10.2 % of 102,405 cells (limit 28 %)
=============================== ================================================

The register-file report read the sign-off run's extracted parasitics. It
gave the same figures as in R11.

================================ ==================== ==================
Figure                           SS                   FF
================================ ==================== ==================
Cells, area                      5,858, 1,473.7 um2   --
SLVT cells                       17 (0.3 %)           --
Write paths, worst slack         +112.1 ps (setup)    +10.8 ps (hold)
Read paths, worst slack          +126.3 ps (setup)    +18.0 ps (hold)
================================ ==================== ==================

The flow check and the hand-off session give +1,892.8 ps of shift setup
where sign-off gives +1,954.5 ps, because the two hold ``scan_en`` at 1 in
different places (the scan flops' SE pins in the first, the port in
sign-off), which leaves different worst paths. The DRC check ran its deck
on 65 of the die's 325 windows, and left 128,726 markers in 14 rules that
stock blocks break too unjudged. Power (187.9 mW at TT on the workload run)
and IR drop rest on the kit's Liberty power of the SRAM macros, so they are
estimates.
