..
   ============================================================================
   r11_clean_checkout.rst  Sign-off from a clean checkout
   ============================================================================

==================================
R11 Sign-off from a clean checkout
==================================

The repository was cloned afresh at commit b4ade9c, with ``build/`` linked
to an empty folder, and ``make signoff`` was run once. It synthesized the
RTL, built the layout from the floorplan through the ECO and finish, wrote
the views, ran the project's own checks and then the whole sign-off,
without ``--record``. The run took 45 minutes, of which the sign-off took
33.

Before this run the layout's thread count was pinned at 8. R10 had been
made at 8 threads on the command line while the default was 6, so a clean
``make`` would have placed and routed at another count. With the count
pinned, a second build of the same commit in another folder gave a byte-
equal synthesis netlist, floorplan, placement, routed DEF and final
netlist. The final netlist and the abstract LEF are byte-equal to those of
R10, so R11 is the layout of R10 rebuilt.

The whole sign-off passed, and its record check found every figure equal to
``runs/signoff.csv``. The outline goal of the locked limits (die area at
most 29,524.5 um\ :sup:`2`) was met.

::

   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals die_area_um2           29524 (at most 29524)
   record setup_slack_ns        0.019019, recorded as 0.019019 (within 0.0136)
   record hold_slack_ns         0.00839, recorded as 0.00839 (within 0.0136)
   ir drop/VDD                  1.398 % (at most 2), 9.79 mV at u_obuf.g_ram[3].u_ram.u_macro
   ir drop/VSS                  1.29 % (at most 2), 9.03 mV at u_obuf.g_ram[5].u_ram.u_macro
   slack setup/func/SS          0.019019 ns, g_lane[1].u_lane.u_unpack.lvl_ac[138] to g_lane[1].u_lane.u_dequant.coef_ac[198]
   slack hold/func/FF           0.00839 ns, u_obuf.win_data[590] to u_obuf.win_data[586] (SI)
   slack setup/shift/SS         1.9545 ns, ring_rst_n to u_cfg.u_ring.base[28]
   clocks port_skew/func/SS     0.013195 ns (at most 0.0339), 0 of 1133 port registers over
   clocks slew/func/TT          45.003 ps (at most 60), 0 of 17760 pins over
   coverage branches            288 of 289 covered; not rtl/rfd_fetch.sv:327
   mutants all                  29 of 30 caught; survivor rtl/rfd_sync.sv:17

The project's own checks ran on the same layout, in the same ``make``
call. The following table gives their results.

=============================== ================================================
Check                           Result
=============================== ================================================
Scan shift simulation           SCAN PASS, 17 chains, core chains of 1,079 to
                                1,080 flops, ring chain 486, 17,760 flops
Four-state reset simulation     XPROP PASS, commit in 14 cycles, window in 34
Equivalence, synthesis netlist  exit 0 (equivalent), 24 s
Equivalence, layout netlist     exit 0 (equivalent), 26 s
Floorplan check                 19 passed, 0 failed, 61.77 % utilization at
                                the floorplan
SLVT share                      10.2 % of 102,405 cells (limit 28 %)
Register-file report            see below
=============================== ================================================

The register-file report read the sign-off run's extracted parasitics of
this layout. It gave the following.

================================ ==================== ==================
Figure                           SS                   FF
================================ ==================== ==================
Cells, area                      5,858, 1,473.7 um2   --
SLVT cells                       17 (0.3 %)           --
Write paths, worst slack         +112.1 ps (setup)    +10.8 ps (hold)
Read paths, worst slack          +126.3 ps (setup)    +18.0 ps (hold)
================================ ==================== ==================

R10 gave +95.4 and +120.8 ps of setup on the same layout, because its
report was made with the flow's own extraction. The report now reads the
sign-off's parasitics, so its figures are those of sign-off.

The DRC check ran its deck on 65 of the die's 325 windows, and left 128,726
markers in 14 rules that stock blocks break too unjudged. Power and IR drop
rest on the kit's Liberty power of the SRAM macros, so they are estimates.
The testbench, coverage and mutants ran at commit b4ade9c, before the core
reset sweep was added to the testbench.
