..
   ============================================================================
   runs.rst  Table of the layout and synthesis runs
   ============================================================================

======
Runs
======

Each run that decided something has a record beside this file. The
following table gives the furthest stage of each run and its figures there.
Setup is the worst slack at SS in the func mode and hold the worst at FF, in
ps. Up to R03 the area is the synthesized cell area. From then on it is the
area of the placed cells and macros, which the core holds at 62 % at the
floorplan. Runs R04 to R06 were made on top of commit 54da950, and R07 to
R10 on top of commit cc2a0a2, with the changes that their records describe.
R11 was made from a clean checkout of commit b4ade9c, and the release run
R12 from one of the release commit 7488fa1. R13 rebuilt that layout, byte
for byte in its views but the abstract, and checked the new abstract and a
top-level trial around it; it has no layout figures of its own. The
release run R14 was made from a clean checkout of the release commit
f78b42a. R15 added the spare cells and was made in the working tree of
commit 190f406, and the release run R16 from a clean checkout of the
release commit 01b4d9a. From R15 on, the area is the flow's movable and
fixed cell area after the ECO, spares, taps and macros included (19,303 um2
for R14 on that basis). R17 made the metal fix of release 1.2 on the
rebuilt layout of release 1.1 in the working tree of commit 018a5cb and
signed it off at the level ``rfd_eco``; its row gives that level's
figures, and its area and overflow are release 1.1's, since the fix adds
no cell. The release run R18 was made from a clean checkout of the release
commit 516de09 and signed off both levels; its row gives ``rfd_eco``, and
its ``rfd`` figures equal R16's. R19 to R23 are the four-lane derivative
``rfd4`` at its own outline, made in the working tree of the commits that
their records name: R19 its synthesis at LANES = 4, R20 its first
placement and routing, R21 its first whole sign-off on the first routed
layout, R22 the sign-off after the clock-tree and ECO changes, and R23 the
sign-off after the grid change, the first SIGNOFF PASS of ``rfd4``. R24
ran ``make signoff`` of the three levels from a clean checkout of commit
9429009; its row gives ``rfd4``, and its ``rfd`` and ``rfd_eco`` figures
equal R18's. The release run R25 was made from a clean checkout of the
release commit 8c1206b with the lock beside it and signed off the three
levels with the release bars; its row gives ``rfd4``, and its ``rfd`` and
``rfd_eco`` figures equal R18's. R26 rebuilt the three layouts from
commit e6b9bf7 and ran the changed register-file report (commit 0bc49d3)
on them, and the changed CI (commit 7e2d546) in a fresh clone; it has no
layout figures of its own, and the report's figures that R16, R18 and R23
also gave are unchanged. R27 tested CI with the limits of ``rfd4b`` added
(commit edf5563) and studied the lanes and the IR drop of ``rfd4``'s
layout as R26 had rebuilt it; it has no layout figures of its own. R19's
area is the synthesized cell area. R23's is the finished layout's cell
area less the fill cells (32,976.9 less 9,771.8 um2), and the layouts of
R20 to R22 were not kept to measure it on that basis.

===== ================ ========= ========== ========= ========== ===== ========= =========
Run   Stage reached    WNS (ps)  TNS (ps)   Hold (ps) Overflow   DRC   Area      Commit
===== ================ ========= ========== ========= ========== ===== ========= =========
R01   Synthesis        -75 (1)   --         --        --         --    19,389    f5d965c
R02   Placement        -72.8     -50,500    -5.7      --         --    17,346    --
R03   Placement        +16.4     0          -6.9      --         --    16,415    d4f377b
--    Global route     +8.2      0          -10.0     92         --    19,458    54da950
R04   Detailed route   +6.9      0          +10.0     0          85    19,353    54da950
R05   ECO, finish      +11.8 (2) 0          +9.0 (2)  1          0     19,276    54da950
R06   Sign-off         +17.4 (2) 0          +9.0 (2)  1          0     19,276    54da950
R07   Finish, IR drop  +15.0     0          +8.3      0          0     19,282    cc2a0a2
R08   Sign-off         +19.6 (2) 0          +8.4 (2)  0          0     19,282    cc2a0a2
R09   Finish           +15.0     0          +8.3      0          0     --        cc2a0a2
R10   Sign-off         +19.0 (2) 0          +8.4 (2)  0          0     19,282    cc2a0a2
R11   Sign-off         +19.0 (2) 0          +8.4 (2)  0          0     19,282    b4ade9c
R12   Release          +19.0 (2) 0          +8.4 (2)  0          0     19,282    7488fa1
R13   Views, top trial --        --         --        --         --    --        0350f8b
R14   Release          +19.0 (2) 0          +8.4 (2)  0          0     19,282    f78b42a
R15   Sign-off         +20.6 (2) 0          +8.3 (2)  2          0     19,346    190f406
R16   Release          +17.9 (2) 0          +9.1 (2)  5          0     19,431    01b4d9a
R17   Metal fix        +17.9 (2) 0          +9.1 (2)  5          0     19,431    018a5cb
R18   Release          +17.9 (2) 0          +9.1 (2)  5          0     19,431    516de09
R19   Synthesis        -50 (3)   --         --        --         --    19,618    6c6ed27
R20   ECO, finish      +15.0     0          +8.5      45         0     --        33079cf
R21   Sign-off         +15.7 (2) 0          +7.4 (2)  45         0     --        33079cf
R22   Sign-off         +19.2 (2) 0          +8.8 (2)  55         0     --        b883ebc
R23   Sign-off         +22.1 (2) 0          +5.2 (2)  108        0     23,205    8556bc9
R24   Sign-off         +22.1 (2) 0          +5.2 (2)  108        0     23,205    9429009
R25   Release          +22.1 (2) 0          +5.2 (2)  108        0     23,205    8c1206b
R26   Report, CI       --        --         --        --         --    --        7e2d546
R27   Study, CI        --        --         --        --         --    --        edf5563
===== ================ ========= ========== ========= ========== ===== ========= =========

(1) Synthesis' own estimate at LANES = 4.

(2) Sign-off's timing on extracted wires. The other figures are the flow's
    own at the stage reached.

(3) Synthesis' own estimate of ``rfd4``.
