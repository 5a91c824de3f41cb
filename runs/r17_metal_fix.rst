..
   ============================================================================
   r17_metal_fix.rst  Release 1.2 metal fix and its first sign-off
   ============================================================================

================================================
R17 Release 1.2 metal fix and its first sign-off
================================================

Release 1.2 adds the read-only register ERROR at 0x0E, so that firmware can
see on the ring that the fabric refused a read. Release 1.1's base layers
are taken as released, so the change was made in the metal and via layers
alone, with the spare cells of release 1.1. The frozen RTL, testbench and
flow stay as they are. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied
to a copy in the build folder, and ``eco/eco.tcl`` wires the change into
release 1.1's final database as rebuilt by make.

R17 rebuilt release 1.1 in the working tree of commit 018a5cb (every view
equal to the committed one), ran the ECO stage, wrote the views of the fix
and ran ``signoff run signoff/rfd_eco.toml --record``, with the ECO stage,
its make rules and the sign-off configuration as uncommitted changes. The
base flow's stages took 154 s to GDS, and the sign-off ran 1,965 s.

ECO stage
=========

The stage found every object by query and logged these lines::

   rfd eco: take is u_cfg.u_ring._0403_, core leaf clknet_leaf_156_core_clk, ring leaf clknet_leaf_1_ring_clk
   rfd eco: 22 spares used in groups 19 26 33
   rfd eco: 49 nets touched, 27 wires taken up

The 22 new nets had no wires, so 27 were taken up. The detailed router
ended its first two passes with one violation and its third with none.
A second run of the stage, after a change of a procedure's name only,
wrote an equal DEF and netlist. The Recifo-RFD Design Specification,
section 5.6, lists the spares and nets.

The new paths were timed in a session of OpenSTA on the fixed DEF with the
sign-off run's parasitics, as follows.

======================================= ===================== =============
Path                                    Setup at SS (ps)      Hold at FF
                                                              (ps)
======================================= ===================== =============
Flag flop, from ``core_rst[3]``         +304.5                +46.1
Flag to first stage (678 ps bound)      +550.9                no hold check
First to second stage                   +9,892.6              +15.3
Into ``ring_out[0]``                    +5,067.4              +83.8
======================================= ===================== =============

Sign-off
========

The whole sign-off of the fix passed::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfd_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no cell added, removed, moved or resized and 49
nets rerouted, the ceiling that the Design Specification derives. The
record figures of ``rfd_eco`` were written for the first time. The
following table sets them against the record of ``rfd`` (R10) and the
release run of release 1.1 (R16).

================== ============ ============ ============
Figure             rfd (R10)    rfd (R16)    rfd_eco
================== ============ ============ ============
Setup slack        +19.0 ps     +17.9 ps     +17.9 ps
Hold slack         +8.4 ps      +9.1 ps      +9.1 ps
Cell area          15,689.7 um2 15,818 um2   15,818 um2
Wire length        694,388 um   698,836 um   699,618 um
Power              187.85 mW    188.17 mW    188.18 mW
Timed endpoints    75,182       --           75,188
Excepted endpoints 872          --           876
Synthesis cells    85,174       85,174       85,167
================== ============ ============ ============

Against release 1.1, the fix adds 782 um of wire. Setup, hold, power and
cell area did not move. The six more timed endpoints and four more
excepted ones are the fix's, as the release run R18 showed with both
levels signed off on one build. The
synthesis cells are those of the patched RTL, which sign-off's equiv
check compares with the fixed layout. The testbench patch was still being
written while R17 ran, so its bench, coverage and mutant results are those
of the release run R18.

Own checks
==========

The project's own checks passed on the fixed layout: the view checks (both
timing models, the abstract, the four hand-off timing sessions), the
abstract's negative test, the top-level trial with the fix's abstract
(1,168 of 1,168 pins joined, 0 boundary misses), the scan shift simulation
(17 chains), the four-state simulation of the patched RTL, the SLVT share
(11.1 %), the spare check with the used spares (8 of 8, 22 spares named in
three groups, the farthest site 36.05 um from a full group) and its
negative test on three faulty lists.

Equivalence of the fixed layout with the patched RTL needed a second
route. Compared directly, the equivalence checker ended with no answer
after 1,147 s with the hints of release 1.1's synthesis, and likewise with
those of the patched RTL's, in both cases at registers far from the fix
(``u_wm.entry_valid``, then ``u_gate`` and ``u_fetch`` once the new flops
carried their RTL names). The layout's logic comes from release 1.1's
synthesis, so neither set of hints leads to it. The fixed netlist compared
with the synthesis netlist of the patched RTL, gate netlist against gate
netlist and with no hints, proved equal in 60 s, and that netlist with the
patched RTL in 37 s (``make eco-equivalence``). The same comparison of
release 1.1's layout with the patched synthesis ended with exit 2 after
229 s, so the check fails on a netlist without the fix. The direct
comparison stays as ``make eco-equivalence-layout`` and is listed as open.

``make eco-src`` stopped with "does not apply" on a copy of the RTL patch
whose context line of ``ADDR_DELAY`` no longer matched the frozen RTL, so
a patch that does not apply stops the build.

Sign-off's draw of mutants picked none of the new lines. As a one-off
check outside the project's files, 20 mutants of the new lines in the same
classes (the flag's reset lost or inverted, ``land`` or ``land_error``
stuck at 1, a stage inverted or stuck, five bits of ``ADDR_ERROR``
flipped, constant bits of the read value set) were simulated with the
``read_error`` run on the patched RTL, and the run caught all 20. The one
mutant that no older run catches, ``land`` stuck at 1, is caught by the
noise on ``axi_rresp`` while ``axi_rvalid`` is 0.

The patched testbench's ``read_error`` run failed on release 1.1, as it
must (``make eco-cases-on-1.1``). On the frozen RTL and on release 1.1's
layout netlist it ended with BENCH FAIL and 19 failures each, the first
being ``FAIL ring_out byte 2 is 00, expected 01 (mask ff)``, then
``FAIL ERROR reads 00000000 after an SLVERR return, expected 1``. The basic
run on the same netlist passed.
