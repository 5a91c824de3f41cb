..
   ============================================================================
   r24_three_levels.rst  make signoff of three levels from a clean checkout
   ============================================================================

==========================================================
R24 make signoff of three levels from a clean checkout
==========================================================

R24 cloned commit 9429009 into an empty folder and ran ``make signoff``,
which builds the three levels from their sources, writes their views, runs
every own check of each level side by side and then signs off ``rfd``,
``rfd_eco`` and ``rfd4`` one after the other, ``rfd4`` on four cores. No
release bars were applied. The run took 10,665 s and ended with "signoff and own checks passed".

The following table gives the three sign-off runs.

========= ============ ============ ============ ============ ============
Level     Verdict      Setup, SS    Hold, FF     IR drop VDD  Record
========= ============ ============ ============ ============ ============
rfd       PASS, 29     +17.9 ps     +9.1 ps      1.40 %       18 of 18
rfd_eco   PASS, 30     +17.9 ps     +9.1 ps      1.40 %       18 of 18
rfd4      PASS, 28     +22.1 ps     +5.2 ps      1.69 %       18 of 18
========= ============ ============ ============ ============ ============

Every own check of the three levels passed in the same call, none of them
listed in ``build/signoff/own_checks_failed.txt``: for ``rfd4`` the views'
checks, the abstract access check and its negative test, the top-level
trial, scan shift, four-state reset, both equivalence proofs, the floorplan
and spare checks with their negative test, the SLVT share, the tile reach
and the three worst-case throughput runs, and its register-file reports.
The layouts were rebuilt from the sources, and each record check found the
figures within tolerance of ``runs/signoff.csv``, for ``rfd4`` those of
R23. The committed views of ``rfd`` and ``rfd_eco`` equalled the built ones
(rebuilt, 8 of 8 at each). The clone did not lie where the sign-off
command finds the lock, so the lock item was not judged in this run; it
passed for ``rfd4`` in R23 and for ``rfd`` and ``rfd_eco`` in R18.
