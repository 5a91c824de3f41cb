..
   ============================================================================
   r22_rfd4_port_margins.rst  Trial latency, port margins and the drop
   ============================================================================

===============================================
R22 Trial latency, port margins and the drop
===============================================

R22 rebuilt ``rfd4`` with the clock-tree step of R21, judged its ports in
the top-level trial and signed it off whole. The runs were made in the
working tree of commits e8e74be to b883ebc.

Trial latency
=============

The top-level trial clocks the block's neighbours at the mean clock
arrival of the block's registers. Its constraints held the SS latency of
release 1.0's layout (286.532 ps early and 336.994 ps late on
``core_clk``), which no later layout had. They now read each clock's
latency from the block's own SS hand-off SDC, which gives it at the
register nearest the mean arrival (commit 198ff07). Release 1.1's views
give 277.863 and 324.226 ps. The following table gives the trial's worst
input setup at SS before and after the change.

=================== =================== ===================
Level, input        Release 1.0 latency Own latency
=================== =================== ===================
rfd, ``wm_row[21]`` +0.7 ps (R16)       +13.4 ps
rfd, ``win_ready``  +2.9 ps (R16)       +15.7 ps
rfd_eco             as rfd (R18)        as rfd
=================== =================== ===================

The thin margins that R16 listed for release 1.1 therefore came from the
stale latency, which took 12.8 ps off every input. Its outputs lose the
same 12.8 ps and keep +113.9 ps or more.

Port margins of rfd4
====================

At ``rfd4``'s own latency (303.871 and 353.888 ps) the trial passed, but
with +2.5 ps at ``win_ready`` and +4.2 ps at ``axi_arready``. The hold
repair had put three delay cells (130 ps) on the path from ``win_ready``
to the output stage's registers, and one on the path from ``axi_arready``
to the read-address registers::

   input external delay                     625.1
   hold30122/Y (HB1xp67_ASAP7_75t_R)         53.3
   hold31051/Y (HB1xp67_ASAP7_75t_R)         44.4
   hold31069/Y (HB1xp67_ASAP7_75t_R)         32.2
   u_obuf.win_data[292]$_DFFE_PP_/D         938.9
   slack (MET)                                8.5

The ECO of ``rfd4`` now repairs to 25 ps of setup margin in place of 15 ps,
which lets it take delay cells off late paths where hold has room (63 in
this run) and repair the rest. The following table gives the trial's worst
margins at SS, on the layout of the R21 clock-tree step with the grid of
release 1.1.

=================== ============ ============
Figure              ECO at 15 ps ECO at 25 ps
=================== ============ ============
Input setup         +2.5 ps      +11.8 ps
                    (win_ready)  (axi_rdata[134])
Input hold          +57.6 ps     +57.1 ps
Output setup        +121.1 ps    +121.0 ps
Output hold         +111.6 ps    +111.7 ps
=================== ============ ============

Sign-off
========

The whole sign-off of the layout with the 25 ps ECO ran alone on four
cores (``--record``), beside a CI test in a fresh clone. It took 3,561 s
with a peak of 23.8 GB in its own processes (37.9 GB on the machine) and
ended in SIGNOFF FAIL with 27 checks passed and one failed:

=================== ==========================================================
Check               Result
=================== ==========================================================
slack, sdc, clocks  setup +19.2 ps at SS, hold +8.8 ps at FF and +15.5 ps at
                    SS, shift setup +1,977.9 ps
gatesim, equiv, rtl pass on the final netlist
power               206.2 mW at TT, of which the macros 131.9 mW (estimate)
ir                  FAIL: VDD 2.18 % (15.3 mV) at ``clkbuf_macro_129059``,
                    (117.1, 122.9) um; VSS 1.25 %
drc, lvs, routing   pass
=================== ==========================================================

The worst points lay at the tops of the window-buffer pin channels, the
macro clock buffers and hold cells there. The channel between
``u_obuf.g_ram[6]`` and ``g_ram[7]`` held one VDD M5 strap, because the
halo of ``g_ram[7]`` cut the second one, and the channels of ``rfd4``
held one or two straps of each rail at the 2.7 um pitch of release 1.1.
The macros themselves read up to 11.9 mV (1.70 %). R23 gives the grid
change. The figures written to ``runs/signoff.csv`` by this run were not
kept.
