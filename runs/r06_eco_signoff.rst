..
   ============================================================================
   r06_eco_signoff.rst  ECO on the routed block and the whole sign-off
   ============================================================================

=================================
R06 ECO and the whole sign-off
=================================

With wires in the flow check, the routed block of R05 missed setup at SS in
the func mode by 2.7 ps (TNS -13.9 ps), on the watermark inputs into the pin
registers of u_wm. The flow's own timing read these paths at +6.7 to +14 ps
and sign-off at +11.8 ps, because each session picks its own reference
register for the port budgets. Each of these paths carried an HB4xp67 or
HB3xp67 and an HB1xp67 that the clock-tree stage had put in for hold, 143 ps
at SS, while their hold slack at FF was 40 to 44 ps once the clocks were
routed. Hold repair only adds cells, so no later stage took them out.

The ECO stage (``make eco``) reads the router's filled result, extracts it
and reads the SPEF for each corner. On ends under a setup margin of 15 ps
whose hold has over 22 ps to spare, it takes out the hold delay cells (74
cells, all on the u_wm pin paths). It then repairs setup to the margin (22
ends, 72 cells resized) and hold to 2 ps with the delay cells freed (148
cells), moves the hold cells of macro inputs into the pin channels, takes up
the wires of the 585 touched nets that still had any (241), and routes them
again. The router closed from 15 violations to 0, and the result is written
back as the routing stage's own, which finish takes.

The following table compares the routed block before and after the ECO.

================================== ============ ============
Figure                             Routed (R05) After ECO
================================== ============ ============
Setup WNS, SS (flow, ps)           +5.4         +13.2
Hold WNS, FF (flow, ps)            +9.0         +9.0
Setup WNS, SS func (flow check)    -2.7         +4.8
Hold WNS, FF func (flow check)     +9.0         +9.0
Hold WNS, FF shift (flow check)    +9.0         +9.0
Router violations                  0            0
Cells (no fill or taps)            101,851      101,842
SLVT share                         11.3 %       11.3 %
================================== ============ ============

The whole sign-off then ran on this block and gave SIGNOFF FAIL, with 26
checks passed and structure, ir and record failed. The following table gives
its main figures.

============================== ==================================
Figure                         Sign-off
============================== ==================================
Setup WNS, SS func / shift     +17.4 ps / +1,964.8 ps
Hold WNS, FF func / shift      +9.0 ps / +9.0 ps
Clock skew, port skew          46.8 ps, 15.3 ps (limit 33.9 ps)
Clock-pin slew, TT             47.6 ps (limit 60 ps)
Cell area, wire length         15,683 um2, 690,500 um
Power (workload, TT)           188.0 mW, of which macros 132.0 mW
IR drop, VDD / VSS             3.02 % / 3.04 % (limit 2 %)
============================== ==================================

The structure check failed on the 25 constant AXI read-address outputs and
the unread ``axi_rlast`` and ``axi_rresp[0]``, which the Interface
Specification, section 1.4, fixes. They are now listed with that reason, and
the structure check alone then passed 7 of 7. The record check wants a run
with ``--record``. The drop peaks along the macro row and the port strip
(y = 80 to 120 um, up to 21 mV) and stays under 6 mV below y = 60 um. The
power check counts each SRAM at 8.1 to 8.2 mW, the kit's Liberty power at
the workload's activity, where the requirements give 1.1 and 1.8 mW for IR
analysis, so the drop rests on that estimate.

The flow check still fails in the shift mode on 19,649 unconstrained
endpoints (R05). Global routing leaves 1 track of overflow on one M6 gcell
edge over u_tbuf.g_macro[2], which the router resolves. The routed database
of this run was lost once when a second make call restarted the layout from
a netlist written again after an RTL file's date changed. The same netlist
(85,188 cells) was laid out again with the same settings and gave the same
figures at every stage.
