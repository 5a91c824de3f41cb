..
   ============================================================================
   r04_register_file_band.rst  Register file band and delay cells for hold
   ============================================================================

==========================================
R04 Register file band at global routing
==========================================

At global routing, commit 54da950 left 92 tracks of overflow on 91 gcell
edges, all horizontal. The first routes overflowed by 9,018 tracks, and the
181 tracks left after the extra iterations were on M4 (95), M2 (49) and M6
(35). The congestion report put 76 of the 92 tracks on the gcells at
x = 65.5 to 66.7 um, just inside the west edge of the register file's region
(x = 64.1 to 103.6 um, y = 2.2 to 85.3 um), and the rest along its east edge.
The nets on these edges were mostly internal nets of lanes 0 and 2, with the
lanes' write data to the register file and its clock nets.

A map of the placed cells by unit showed why. The region stood the full
height of the south band, so it cut the band into a west part of 63 um and
an east part of 92 um. The three lanes (2,550 um2 each) did not fit east of
it beside the fetch and gate logic, so lane 0 and lane 2 were each split
across the region. Their internal nets, the write data and the tile data all
crossed the 40 um wide region horizontally, where its own 16:1 read muxes
already filled the tracks. Lower density or a shorter region only widened
the wall, which matches the earlier trials (0.35 gave 172 tracks, 0.8 of
the height 286).

The region was therefore turned into a band as wide as the window-buffer
row (x = 23.1 to 144.7 um) and 1 um under it (y = 58.4 to 85.4 um), still at
45 % density. Bits 40r to 40r+39 of each entry hold sample row r, which the
aligner writes into one quarter of the macros, so each slice of the register
file sits under its own macros and the 640 read bits run straight up on the
vertical layers. The lanes now lie below and east of the band, and no lane
is cut by it. The register file stays one group beside the lanes and the
aligner.

The hold repair of the clock tree stage freed the LVT delay cells, but the
netlist held no delay cell: the repair took BUFx2 and BUFx4 RVT buffers
instead (5,551 and 1,908 of them). With the RVT delay cells freed as well,
a trial on the same tree fixed hold with 5,052 cells for +1.7 % area, against
5,925 cells and +2.5 % with buffers. The global-route stage's own repair
keeps the delay cells barred, so it is skipped and run in a hook with the
same cell choice, and the hold cells of macro inputs are moved into the pin
channels there too.

The following table compares global routing before and after (SS setup and
FF hold as estimated by the flow, with the flow's constraints).

=========================== ============== ==============
Figure                      Commit 54da950 R04
=========================== ============== ==============
Overflow, first routes      9,018          5,243
Overflow, final (tracks)    92             0
Tightest gcell              105 %          95 %
WNS, SS (ps)                +8.2           +6.9
Hold WNS, FF (ps)           -10.0          +10.0
Hold cells                  7,459          7,483
Hold cell area (um2)        706            470
Utilization                 67.7 %         67.3 %
Wire length (um)            924,666        897,699
=========================== ============== ==============

Detailed routing then left 85 violations after its fourth round, all on M4
and M5 at the pins of the east tile-buffer macro (u_tbuf.g_macro[3]). They
are taken up in R05. Timing after routing was not read in this run.
