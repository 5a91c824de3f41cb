..
   ============================================================================
   r25_release_2_0.rst  Release 2.0 sign-off of three levels
   ============================================================================

===========================================
R25 Release 2.0 sign-off of three levels
===========================================

The repository was cloned afresh at the release commit 8c1206b, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` was run once. It built release 1.1's layout from
the frozen RTL, the metal fix of release 1.2 on it and the layout of the
four-lane derivative ``rfd4`` from its patched copy of the RTL, wrote the
views of the three layouts, ran every own check of each level and then the
whole sign-off of ``rfd``, ``rfd_eco`` and ``rfd4``, each with the release
bars, ``rfd4`` on four cores. The clone lay where the sign-off command
finds the lock, so the lock item was judged at all three levels. The run
took 8,112 s (135.2 minutes) and ended with exit 0. Its process tree peaked
at 39.8 GB of resident memory, and the machine had 40.1 GB in use at its
peak (``scripts/peak_memory.sh``, sampling every 2 s).

Sign-off
========

The three levels passed with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd_eco: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rfd4: 30 passed; not applicable: frozen, antenna, levels, faults

The goals of ``rfd4`` include the derivative's outline, a die area of at
most 35,006.6 um2; the layout has 35,006.58 um2. Each record check compared
its level with its rows of ``runs/signoff.csv`` (R10 for ``rfd``, R17 for
``rfd_eco``, R23 for ``rfd4``), and every figure lay within its tolerance.
Every committed view equalled the built one, at each level 8 of 8: for
``rfd4`` the abstract, both Liberty models, the four SDCs and the pin order
against ``flow/pin_order.cfg``.

The following table gives the figures of the three levels from the
sign-off reports of this run. Each equals the figure that the README gave
before the run: release 1.1 and 1.2 as in R18, ``rfd4`` as in R23.

========================== ================ ================ ================
Figure                     ``rfd``          ``rfd_eco``      ``rfd4``
========================== ================ ================ ================
Setup slack, func, SS      +17.9 ps         +17.9 ps         +22.1 ps
Hold slack, FF / SS        +9.1 / +20.3 ps  +9.1 / +20.3 ps  +5.2 / +19.0 ps
Shift setup, SS            +1,964.2 ps      +1,963.1 ps      +1,967.0 ps
Port-register skew         12.0 ps          12.0 ps          15.2 ps
Clock-pin slew, TT         47.1 ps          47.1 ps          43.3 ps
Clock latency, SS / FF     295.8 / 176.5 ps 295.8 / 176.5 ps 325.9 / 196.0 ps
IR drop, VDD / VSS         1.40 / 1.29 %    1.40 / 1.29 %    1.69 / 1.19 %
Power, TT                  188.17 mW        188.18 mW        205.54 mW
Macro power, TT            132.06 mW        132.07 mW        131.95 mW
Routed cells               102,734          102,734          133,959
Synthesis cells            85,174           85,167           111,783
Registers                  17,760           17,763           20,182
Cell area                  15,818 um2       15,818 um2       19,593 um2
Die area                   29,524.5 um2     29,524.5 um2     35,006.6 um2
Wire length                698,836 um       699,618 um       933,218 um
Tiles per 1,000 cycles     750              750              1,000
Mutants                    29 of 30, 20 of  29 of 30, 20 of  29 of 30, 20 of
                           20 in control    20 in control    20 in control
Router violations, DRC     0, 0             0, 0             0, 0
========================== ================ ================ ================

The worst hold path of ``rfd4`` at FF (+5.2 ps, ``func``; the same path
and slack in ``shift``) is a scan link inside the register file, from
``u_sbrf.g_entry[3].stored[20]`` QN through one HB2xp67 hold buffer
(28.1 ps) to the SI pin of ``u_sbrf.g_entry[8].stored[20]``. The two
entries sit behind separate clock gates, and 55.1 ps of skew between them
sets the slack: the launch clock reaches its flop at 175.4 ps through
``clkbuf_leaf_4_core_clk`` and entry 3's gate, the capture clock at
230.5 ps through ``clkbuf_leaf_2_core_clk`` (a BUFx8 with 8 loads and
43 fF), entry 8's gate (27.3 ps) and a 43.0 ps stage of the gated
sub-tree. Against the data's 37.3 ps of clock to QN and the buffer stand
8 ps of uncertainty, -9.9 ps of reconvergence pessimism and a hold time of
6.9 ps. The next paths in the report also end at SI pins of scan links
between separately gated groups: register-file entries 9 to 8, bits 38
and 63 (+8.3 and +8.6 ps).

Own checks
==========

Every own check of the three levels passed in the same call;
``build/signoff/own_checks_failed.txt`` was empty, with 32 check logs.
The following table gives those of ``rfd4``; those of ``rfd`` and
``rfd_eco`` gave the results of R18, with the trial at the block's own
latency of R22 (worst input setup +13.4 ps at ``wm_row[21]``).

=============================== ===================================================
Check                           ``rfd4``
=============================== ===================================================
Views check                     6 of 6 at each corner; 152 figures compared, 7
                                pessimistic beyond 2 ps at SS
Abstract access, negative test  passes on the abstract; fails on a covered copy and
                                on seeded faults, as it must
Top-level trial                 around the committed abstract: 1,168 of 1,168
                                pins joined, 0 violations, both rails in one piece
                                (43 VDD and 44 VSS pin shapes), worst setup
                                +27.8 ps in (``wm_row[8]``), +102.0 ps out
                                (``axi_arvalid``)
Scan shift simulation           17 chains: 16 of 1,231 flops, one of 486
Four-state reset simulation     pass: commit in 14 cycles, window in 34
Equivalence                     synthesis and layout netlists equivalent to the
                                derivative's RTL (layout 69 s)
Floorplan check and negative    pass; the spare check fails on three faulty
                                layouts, as it must
SLVT share                      13.2 % of 133,959 cells
Tile reach                      farthest 71.2 um, within 143.8 um; fails at
                                10 um, as it must
Worst-case throughput           970 read beats per 1,000 cycles at 4 lanes, 750 at
                                3; six negative runs fail, as they must
=============================== ===================================================
