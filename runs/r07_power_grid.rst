..
   ============================================================================
   r07_power_grid.rst  Power grid for the macro row and the port strip
   ============================================================================

======================================
R07 Power grid and static IR drop
======================================

The whole sign-off of R06 failed the static IR drop at 3.02 % on VDD and
3.04 % on VSS against 2 %. Sign-off counts each SRAM at 8.1 to 8.2 mW, the
kit's Liberty power at the workload's activity, on top of the 1.1 and 1.8 mW
of the requirements, so the 14 macros draw 132 of the 188 mW. That reading
is kept. The drop peaked at 21 mV along the macro row (y = 80 to 115 um)
and the port strip above it, and stayed under 6 mV below y = 60 um.

The IR analysis writes the current of every grid segment and the voltage of
every cell pin. The drop of each segment was taken as its current times its
resistance (the analysis' own values: 0.38 to 0.46 ohm per square on M5 to
M9, 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), and summed
along the path back to a feed point. These sums came within 10 % of the
drops reported at the cell pins. The following table gives the shares at
the worst pins of R06, in mV.

=============================== ========== ========== ======================
Path share                      VDD macro  VSS macro  VDD cell in a channel
=============================== ========== ========== ======================
M1, M2 and the stack to M5      --         --         7.0
M4 supply bar and V4            2.1        3.1        --
M5 and V5                       7.6        6.0        3.3
M6 and V6                       7.6        5.4        3.5
M7 and V7                       3.8        3.8        3.5
M8, V8 and M9                   2.3        5.5        2.8
Total                           23.3       23.8       20.0
=============================== ========== ========== ======================

Four causes stood out.

- Each M5 to M6 via had two bar cuts (the kit's wide power rule), and the
  analysis takes each bar at the resistance of one cut, 5.9 ohm a via.
- The M6 straps (0.288 um) carried each macro's current sideways up to
  5.4 um to an M7 strap, since M7 ran at 10.8 um a rail.
- The analysis feeds a macro at the middle of each M4 bar, which had only
  two cuts to each M5 strap of 0.12 um.
- In the port strip the core M5 straps start above the macro halo, and the
  VDD M6 strap on the strip's lower edge overlapped them by 48 nm, so the
  grid left them without a via (19 PDN-0110 warnings). The strip's cells
  then drew VDD through their M1 and M2 rails from the channels. The 1.6 um
  straps of M8 and M9 at 8 um a rail spread the bumps' current over up to
  20 um.

The grid (``flow/pdn.tcl``) was changed as follows, all in one run.

=================== ======================== ==============================
Layer               R06                      R07
=================== ======================== ==============================
M5, core            0.12 um, 5.4 um pitch    0.12 um, 2.7 um pitch
M5, over macros     0.12 um, 2.0 um pitch    0.312 um, 2.0 um pitch,
                                             symmetric about the centre
V4, on macro bars   2 cuts                   5 cuts
V5                  2 bar cuts               12 cuts (core), 30 (macros)
M6                  0.288 um, 5.4 um pitch   0.416 um, 5.4 um pitch, a pair
                                             inside the port strip
V6                  28 cuts                  35 cuts
M7                  0.544 um, 10.8 um pitch  0.544 um, 5.4 um pitch
M8, M9              1.6 um, 8 um pitch       2.0 um, 6 um pitch
=================== ======================== ==============================

The single V5 cuts stand 34 nm apart (the deck's V5 spacing is 33 nm). M8
and M9 are at the deck's largest width of 2 um, with the 1 um spacing that
wide metal needs. The bump sites stay at 40 um a rail, centred on the die.
Each pad of 16 um now feeds its straps along their whole length under it,
at a point every 1.6 um (``scripts/bump_sources.tcl``), which gives 480
points a rail from 18 sites, where three points a strap gave 108.

The frozen outline went into the same run (``RFD_DIE_WIDTH`` and
``RFD_DIE_HEIGHT`` in ``flow/config.mk``). The floorplan DEF had the same
die, rows, pins and components as in R06, and ``rfd_floorplan.txt`` was
unchanged (243.000 x 121.500 um, 61.86 %).

The layout ran again from the floorplan through its ECO and finish in under
five minutes on eight threads. Global routing used 29.7 % of M5 (27.4 % in
R06), 36.3 % of M6 (35.4 %) and 31.1 % of M7 (30.5 %), and ended with no
overflow. The router closed to 0 violations. The ECO ended at +15.0 ps of
setup at SS and +8.3 ps of hold at FF (R06: +13.2 and +9.0 ps).

``signoff run signoff/rfd.toml --only power,ir`` then gave the following.

=========================== ================================ ================================
Figure                      R06                              R07
=========================== ================================ ================================
Power, of which macros      188.0 mW, 132.0 mW               187.8 mW, 132.1 mW
Drop, VDD                   3.02 %, 21.1 mV at a clock       1.40 %, 9.8 mV at
                            buffer (107.3, 112.1)            u_obuf.g_ram[3] (66.3, 100.3)
Drop, VSS                   3.04 %, 21.3 mV at               1.29 %, 9.0 mV at
                            u_obuf.g_ram[2] (51.9, 100.3)    u_obuf.g_ram[5] (91.0, 100.3)
=========================== ================================ ================================

The drop now peaks on the macros' own M4 bars and their M5 straps (3 to
4 mV each), between the middle of a bar where the analysis feeds the macro
and the straps 1 um either side. The cells of the port strip reach 7.0 mV
on VDD and 3.8 mV on VSS, and those below y = 60 um stay under 3 mV. The DRC of the new grid was not judged in this run.
The whole sign-off of R08 judges it.
