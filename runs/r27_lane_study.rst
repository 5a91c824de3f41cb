..
   ============================================================================
   r27_lane_study.rst  Limits of rfd4b, CI, and a study of release 2.0's lanes
   ============================================================================

=================================================================
R27 Limits of rfd4b, CI, and a study of release 2.0's lanes
=================================================================

R27 added the limits of the level ``rfd4b`` (release 2.1) to the
repository, tested CI with them, and studied the lanes and the IR drop of
release 2.0's layout as the first step of release 2.1. Nothing that feeds
a layout or a view changed, and no level was signed off again.

Limits of rfd4b and CI
======================

Sign-off's lock check compares ``signoff/*.limits.toml`` with the lock
wherever there is one. With the limits of ``rfd4b`` locked and not in the
repository, every sign-off call that included the lock group failed on
"1 of 15 locked files are missing or changed: signoff/rfd4b.limits.toml",
and so did the CI steps that make such calls (the three testbench runs and
the two early checks). Commit edf5563 adds the file as it stands in the
lock. ``signoff lock`` then gave "0 of 15 locked files are missing or
changed" and LOCK PASS.

Commit edf5563 was cloned afresh beside a copy of the lock, and ``.ci/run``
was run in the clone with an empty home folder. Every step passed and the
run ended with "ci: every step passed" after 2,537 s. A sign-off run of
``rfd4``'s IR group and the studies below ran beside it, and the machine's
memory in use peaked at 32.5 GB. The steps that decide the total::

   step synth                  passed    190 s
   step layout                 passed    542 s
   step flow-check-shift-fast  passed    614 s
   step eco-flow-check         passed    614 s
   step rfd4-layout            passed    447 s
   step rfd4-early             passed    495 s
   step rfd4-flow-check        passed    782 s
   step rfd4-abstract          passed    933 s

All twelve flow-check sessions passed 11 of 11 items, with the slacks of
R26.

Lanes of release 2.0
====================

``scripts/lane_study.py`` (commit of this record) reads a routed layout and
gives, for each lane, where its units lie, its pieces and the wire of its
connections. The die is cut into bins of 5.4 um; a bin belongs to the unit
or lane that owns most of the logic cells in it; a piece is a group of a
lane's bins that touch by an edge, and a lane cell in a bin of another
owner is a stray. A connection is a net driven by a named cell, a macro or
a port, with the nets of the unnamed buffers that it drives; its wire is
the routed length of all of them. Repair and clock-tree buffers take the
owner of their driver.

It ran on the final layouts of release 1.1 and of release 2.0 that R26
rebuilt from unchanged sources (``build/flow/results/asap7/rfd/base`` and
``rfd4/base``), in 36 s each. The following table gives the pieces that
hold at least 1 % of a lane.

====== ======= ========================================== ========= =========== ============
Level  Lane    Pieces (share of the lane's cells, place)  Strays    Wire per    Wire between
                                                                    cell        pieces
====== ======= ========================================== ========= =========== ============
rfd4   0       72.9 % idct, unpack, dequant, x 0 to 135,  1,478     7.29 um     20,070 um
               y 0 to 43 um; 20.0 % parse, in the head
               band
rfd4   1       57.4 % idct, dequant, part of unpack,      1,829     7.13 um     30,227 um
               x 0 to 59, y 22 to 113 um; 19.7 % parse,
               in the head band; 14.0 % unpack, x 103 to
               151, y 22 to 54 um
rfd4   2       53.1 % idct, dequant, x 54 to 124, y 11    1,189     6.69 um     7,610 um
               to 54 um; 41.2 % parse and unpack, x 119
               to 211, y 32 to 97 um
rfd4   3       96.8 %, x 130 to 232, y 0 to 97 um         664       6.28 um     708 um
rfd    0       97.4 %, x 32 to 140, y 0 to 49 um          485       5.67 um     0
rfd    1       98.0 %, x 135 to 200, y 0 to 81 um         364       6.02 um     0
rfd    2       78.2 % idct, dequant, unpack, x 0 to 49,   1,028     7.07 um     14,219 um
               y 0 to 124 um; 16.3 % parse, x 108 to
               140, y 0 to 27 um
====== ======= ========================================== ========= =========== ============

Each lane of ``rfd4`` holds about 20,800 to 21,300 cells with its buffers.
The study counts 883,577 um of signal wire in release 2.0's layout, 574,948
um of it on the lanes' connections.

What the figures show:

- Lanes 0 and 1 of release 2.0 are cut at the parse unit, which the lane
  band holds under the tile buffer, and lane 1 a second time inside its
  unpack unit: 270 unpack connections run between its two unpack pieces
  (16,216 um). Lane 2 is cut between unpack and dequantize (157
  connections, 5,291 um). Lane 3 is whole and lies beside the band.
- The connections between pieces add up to 58,615 um, 6.3 % of the
  routed wire of 933,218 um. That is the most that whole lanes could save,
  and less in practice, since a whole lane still has to reach the band
  under the tile buffer at one end and the register file at the other.
- Each lane writes all four slices of the register-file band (sample row
  r into slice r), so its writes spread over the band's 121.5 um whatever
  its place: 12,187 to 19,013 um a lane in release 2.0, the most for lane
  3, the lane farthest from the band.
- At release 1.1 the two whole lanes used 5.67 and 6.02 um of wire a cell
  and the cut one 7.07 um, as lanes 0 and 1 of release 2.0 do.

Room for whole lanes
====================

The cell areas of ``rfd4``'s placed layout (``3_place.def`` of the same
build, summed by unit name) bound where lane regions can go. Each lane
holds 2,193 um2 of cells outside its parse unit (unpack 620, dequantize
412, transform 1,140, the rest 20) and 575 um2 in it. At 60 % density the
four lanes' bodies need 14,629 um2 and the band of parse units 3,834 um2,
together 60 % of the core's 30,690 um2 outside the macros. The south of
the core below a strip of 9 um under the register-file band (y 1.08 to
56.7 um) holds 13,176 um2 beside the band of parse units, 1,453 um2 less
than the bodies need. So at least one lane's region has to reach into the
west column (x 1 to 30 um, above y 56.7 um) or the east column, where the
gate, fetch and watermark logic (3,076 um2) sits next to the AXI and
watermark pins. The rest of the cells (7,693 um2, the register file's
1,662 um2 in its band at 45 %) then fill the remaining 12,227 um2 at 63 %.

IR drop of release 2.0
======================

``signoff run signoff/rfd4.toml --only ir -j 2`` on the same layout (about
35 minutes beside CI, with the parasitics, the workload's activity and the
power that the group needs) gave the figures of R23: on VDD 1.69 %, 11.9
mV, worst at ``u_obuf.g_ram[6]``, at (108.454, 111.120) um, with
``g_ram[3]`` at 11.82 mV and ``g_ram[4]`` at 11.11 mV; on VSS 1.19 %,
8.30 mV. Release 2.1's targets start from these. The drop was not split by
layer in this run: the group's reports give the drop at each instance's
supply pin and the current in each piece of the grid, not the voltage of
each layer.

Pipeline model at four credits
==============================

``model/murphi/run.sh`` now checks the RTL's schedule (register-file write
at c9+j, aligner read at c13) with four credits and four buffer entries in
place of two. ``make model`` (rumur 2025.02.02 from Debian's packages, four
threads) passed every model and caught every seeded fault:
"PASS pipeline_spare_cycle: 13232128 states, 604 s" and "0 failed".
