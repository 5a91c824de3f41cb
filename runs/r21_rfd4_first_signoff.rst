..
   ============================================================================
   r21_rfd4_first_signoff.rst  First whole sign-off of rfd4 and its memory
   ============================================================================

=================================================
R21 First whole sign-off of rfd4 and its memory
=================================================

The first whole sign-off of ``rfd4`` ran on the first routed layout of R20
(before the clock-tree change below) with ``signoff run signoff/rfd4.toml
-j 4``, on the layout built from the sources of commit 33079cf. Four cores were given
because the sign-off command's notes had 113,000 cells fit at four and
150,000 run out of memory. ``scripts/peak_memory.sh`` sampled the summed
resident memory of the run's process tree every 2 s.

Memory and time
===============

The run completed on this machine. The following table gives its figures
beside the plan's estimate.

=============================== ============== ==================
Figure                          Plan           R21
=============================== ============== ==================
Cells entering sign-off         109,100 to     111,783 (synthesis),
                                109,800        134,089 placed
Peak memory of the run          about 46 GB    23.1 GB
Machine in use at the peak      --             35.7 GB of 47 GB
Time                            --             2,865 s (47.8 min)
=============================== ============== ==================

The machine figure includes own checks of the same layout that ran beside
the sign-off. The plan had scaled 36 GB of a whole ``rfd`` run; at four
cores the derivative took 23.1 GB, so memory does not bound it. The longest
checks were routing (2,313 s from the start), the gate-level simulations
and the DRC deck.

Result
======

The run ended in SIGNOFF FAIL with 23 checks passed. Setup was +15.7 ps at
SS and hold +7.4 ps at FF, DRC and LVS passed, and the bench, coverage
(100 % of lines and branches) and mutant checks (29 of 30, the survivor of
release 1.1 at ``rtl/rfd_sync.sv:17``) passed on the derivative's RTL. The
record check failed because ``rfd4`` had no rows yet. The other failures
had one cause:

================= ===========================================================
Check             Failure
================= ===========================================================
gatesim           11 of 22: every run on the final netlist failed on its
                  first window, with the error flag set
power, ir         the workload run on the final netlist, which gives the
                  activity, failed the same way
equiv, rtl        the final netlist was not equal to the RTL
================= ===========================================================

The project's own equivalence check found the same: the clock pins of
``u_tbuf.g_macro[2]`` were on a leaf of the tree behind the clock gate of a
request-queue entry (``u_gate.g_entry[0].u_icg``). The clock-tree step of
release 1.1 hangs each macro's clock pins on the nearest leaf buffer of any
scan flop. In the derivative eleven of those clock gates had been placed
in the channel beside that macro, and a leaf behind one of them was the
nearest. ``rfd4/post_cts.tcl`` is that step with the leaves limited to the
267 of 1,321 that reach the ``core_clk`` port through buffers alone. The
rebuilt layout routed clean, and both its netlists were proved equal to the
derivative's RTL. The layout of release 1.1 was proved equal to its RTL, so
its macros had taken free leaves, and its flow was left as it is.

Not checked
===========

The memory figure is of one run at four cores; a run at more cores was not
tried.
