..
   ============================================================================
   r01_trial_synthesis.rst  First full-size synthesis and the lane count
   ============================================================================

=================================
R01 Trial synthesis and LANES
=================================

The whole block was synthesized at full size from commit f5d965c, at the
slow corner against 678 ps, with register names kept and the clock gates of
the RTL instantiated. The planned LANES = 4 gave 112,121 cells, 1.37 times
the planned 82,000. Each lane came to about 19,700 cells against 11,000 in
the plan, so the lanes alone held 78,972 cells.

The following table gives the cells by unit at LANES = 4 (synthesis, scan
flops counted at the floorplan).

=========== ====== ====== ========
Unit        Cells  Flops  um2
=========== ====== ====== ========
4 lanes     78,972 8,004  10,790
u_sbrf       8,038 2,656   1,668
u_obuf       7,919 1,387   1,405
u_fetch      6,515 2,810   1,444
u_gate       5,061 1,737   1,026
u_wm         2,326 1,036     530
u_cfg        1,708   708     338
u_disp         419   188      83
u_tbuf         256     0      11
u_reset         17    14       5
top            876     0      47
=========== ====== ====== ========

The lane is large because the parse precomputes the next pointer for all 64
nibble positions, each group needs its own shifter, and the two transform
passes carry 25 and 27 bits over 16 coefficients. None of that is padding
that could be cut without cutting the function.

The same RTL was then synthesized with LANES at 3 and at 2. The lane count
nearest the planned 82,000 cells is 3, which was taken. Throughput is then
0.75 tiles per cycle, inside the accepted range.

====== ======= ========= ========== ==========================
LANES  Cells   Registers Area (um2) Clock missed by (estimate)
====== ======= ========= ========== ==========================
4      112,121 18,540    19,388.6   75 ps
3       87,503 16,520    16,238.6   61 ps
2       68,656 14,499    13,649.9   69 ps
====== ======= ========= ========== ==========================

The estimate is synthesis' own, with wires by fan-out and no repair.
