..
   ============================================================================
   r26_regfile_ci.rst  Register-file report of three releases, CI flow checks
   ============================================================================

==============================================================
R26 Register-file report of three releases, CI flow checks
==============================================================

R26 rebuilt the routed layouts of the three releases and ran two changed
project checks on them: the register-file report, which now counts and
times the read ports (commit 0bc49d3), and CI, which now runs the flow
check at every level (commit 7e2d546). Neither change touches the RTL, the
constraints, synthesis or a layout script, so the layouts are those of the
releases, rebuilt from unchanged sources, and no level was signed off
again.

Layouts
=======

In a new checkout of commit e6b9bf7 with an empty build folder, ``make
eco-layout`` and ``make rfd4-finish`` built release 1.1's layout through
finish, release 1.2's metal fix on it and ``rfd4``'s layout through finish,
at the pinned 8 threads, in 15.2 minutes. ``signoff run --only
parasitics`` then extracted each level into its own folder
(``build/signoff/rfd``, ``rfd_eco`` and ``rfd4``, the last on four cores):
3 of 3 items passed at each, in 534, 524 and 1,164 s.

Register-file report
====================

``make regfile-report-slow``, ``regfile-report-fast`` and the ``eco-`` and
``rfd4-`` targets of the same name ran the report of commit 0bc49d3 on the
three final layouts with those parasitics. Each session took about 4
minutes and 2.4 GB. The following table gives the figures.

=================================== ============== ============== ==============
Figure                              ``rfd``        ``rfd_eco``    ``rfd4``
=================================== ============== ============== ==============
Cells in u_sbrf                     5,855          5,855          7,924
Cells in the read ports             7,165          7,165          7,273
Area in u_sbrf                      1,473.8 um2    1,473.8 um2    1,653.7 um2
Area in the read ports              860.8 um2      860.8 um2      856.2 um2
SLVT cells, u_sbrf + read ports     28 + 543       28 + 543       5 + 905
Read starts                         2,576 entries  the same       the same
                                    and 4
                                    read-address
                                    flops
Read ends                           640 macro      the same       the same
                                    write-data
                                    inputs and 1
                                    register
Setup at SS, writes                 +77.2 ps       +77.2 ps       +83.7 ps
Setup at SS, reads from entries     +141.7 ps      +141.7 ps      +125.8 ps
Setup at SS, reads from address     +21.5 ps       +21.5 ps       +32.6 ps
Hold at FF, writes                  +11.0 ps       +11.0 ps       +5.2 ps
Hold at FF, reads from entries      +18.6 ps       +18.6 ps       +19.0 ps
Hold at FF, reads from address      +33.9 ps       +33.9 ps       +35.7 ps
=================================== ============== ============== ==============

The worst paths at SS and FF, as the report named them::

   rfd   write (max)  g_lane[0].u_lane.u_idct.out_negative[15]/QN -> u_sbrf.g_entry[12].stored[154]/D
   rfd   entry (max)  u_sbrf.g_entry[4].stored[54]/QN -> u_obuf.g_ram[2].u_ram.u_macro/wdata_in[46]
   rfd   addr  (max)  u_disp.delay_slot[48]/QN -> u_obuf.g_ram[1].u_ram.u_macro/wdata_in[28]
   rfd   write (min)  u_sbrf.write_lane[45]/QN -> u_sbrf.write_lane[18]/SI
   rfd   entry (min)  u_sbrf.g_entry[7].stored[150]/QN -> u_obuf.g_ram[9].u_ram.u_macro/wdata_in[54]
   rfd   addr  (min)  u_disp.delay_slot[50]/QN -> u_obuf.g_ram[3].u_ram.u_macro/wdata_in[49]
   rfd4  write (max)  g_lane[1].u_lane.u_idct.out_over[14]/QN -> u_sbrf.g_entry[5].stored[149]/D
   rfd4  entry (max)  u_sbrf.g_entry[8].stored[83]/QN -> u_obuf.g_ram[5].u_ram.u_macro/wdata_in[3]
   rfd4  addr  (max)  u_disp.delay_slot[51]/QN -> u_obuf.g_ram[5].u_ram.u_macro/wdata_in[47]
   rfd4  write (min)  u_sbrf.g_entry[3].stored[20]/QN -> u_sbrf.g_entry[8].stored[20]/SI
   rfd4  entry (min)  u_sbrf.g_entry[11].stored[142]/QN -> u_obuf.g_ram[8].u_ram.u_macro/wdata_in[30]
   rfd4  addr  (min)  u_disp.delay_slot[49]/QN -> u_obuf.g_ram[8].u_ram.u_macro/wdata_in[33]

``rfd_eco`` gave the paths and figures of ``rfd``. (The flops' names end
in ``$_DFF_P_`` in the netlist; the suffix is left out above.)

The figures that the former report also gave (the area and SLVT count of
u_sbrf, the write slacks and the setup slack of reads from the entries)
equal those of R16, R18 and R23, so the rebuilt layouts time as the
released ones did. The former report's read hold figure of ``rfd4``,
+16.7 ps, was not a read path: a session of that report on the same
layout named the scan link from ``u_sbrf.g_entry[9].stored[8]`` to the SI
pin of ``g_lane[1].u_lane.u_dequant.coef_dc[20]``, which passed through a
cell of u_sbrf. For ``rfd`` its read hold figure (+18.6 ps) was a true read
path and is unchanged. The worst read path at SS now starts at the
read-address register at all three levels, at +21.5 ps for releases 1.1
and 1.2, against the block's worst setup slack of +17.9 ps.

The report fails on a bad input: on a copy of release 1.1's final DEF with
``u_disp.delay_slot`` renamed to ``u_disp.moved_slot`` it exited 1 with
"4 read starts are neither entries nor the read-address register".

Flow checks at every level
==========================

``make eco-flow-check`` and ``make rfd4-flow-check`` ran on the layouts
above, four sessions each. Every session passed all 11 items:

========== ================ ================ ================ ================
Level      Setup func SS    Hold func FF     Setup shift SS   Hold shift FF
========== ================ ================ ================ ================
rfd_eco    +13.2 ps         +9.1 ps          +1,565.5 ps      +9.1 ps
rfd4       +26.7 ps         +5.2 ps          +1,233.5 ps      +5.2 ps
========== ================ ================ ================ ================

The four ``rfd4`` sessions took 782 s beside other runs and 15.0 GB of
resident memory together, the ``rfd_eco`` ones 602 s and 3.4 GB each.
Both targets fail on a bad input: with one violation appended to a copy
of each level's routed DRC report, ``make eco-flow-check-func-fast`` and
``make rfd4-flow-check-func-fast`` on that copy each failed with "FAIL
router_drc 1 violations in 5_route_drc.rpt" and "flow_check: 10 passed, 1
failed", the other ten items passing as above.

CI
==

Commit 7e2d546 was cloned afresh and ``.ci/run`` was run in the clone with
an empty home folder, twice. Both runs passed every step and ended with
"ci: every step passed". The first (2,972 s) ran beside the two negative
flow-check sessions above, which ended 15 and 19 minutes into it; the
second ran with nothing else on the machine and gives the figures of
record::

   ci: 3034 s in all
   ci: every step passed
   peak_memory: process tree 26.9 GB, machine in use 27.1 GB, 3035 s, exit 0

The flow check passed at every level, 11 of 11 items in each of the twelve
sessions, with the slacks of the table above for ``rfd_eco`` and ``rfd4``.
The step times that decide the total::

   step synth                  passed    209 s
   step eco-synth              passed    127 s
   step rfd4-synth             passed     73 s
   step layout                 passed    609 s
   step flow-check-func-slow   passed    732 s
   step eco-layout             passed     98 s
   step eco-flow-check         passed    730 s
   step rfd4-layout            passed    488 s
   step rfd4-early             passed    680 s
   step rfd4-flow-check        passed   1032 s
   step rfd4-abstract          passed   1163 s

The total misses the aim of 30 minutes. The same steps took about twice as
long as in the CI test of commit 3830d01 (synthesis 209 s against 100 s,
release 1.1's layout 609 s against 309 s, ``rfd4``'s abstract 1,163 s
against 460 s), and the checks of the routed layouts start about four
minutes after ``rfd4``'s layout, when release 1.2's flow check ends. The
run took 503 minutes of processor time in 50.6 minutes, about 10 cores on
average.
