..
   ============================================================================
   r09_hold_cell_limits.rst  Slew limits after the hold repair
   ============================================================================

=====================================
R09 Slew limits after the hold repair
=====================================

The script that moves hold cells into the pin channels
(``flow/macro_hold.tcl``) now leaves a cell where the repair put it when
the loads of its net span more than 8 um in x, which is more than one pin
channel. The layout was made again from the floorplan with that change. A
timing report at SS on the routed block, with its extracted wires, still
gave the same miss.

::

   Pin                                    Limit    Slew   Slack
   hold24032/Y                           320.00  424.27 -104.27 (VIOLATED)

The repair had placed hold24032 at (110.2, 102.6) um, in the channel of
g_ram[6] and g_ram[7], and 20 um of wire led to g_ram[8]. The HB1xp67 is too
weak for three macro inputs at SS wherever it stands, and the hold repair
judges its cells at the fast corner alone.

After each hold repair (at global route and in the ECO) the flow now
repairs the slew and load limits again, with the new delay cells held by
``set_dont_touch``. The repair then buffers their loads, where it could
otherwise swap a delay cell for a faster buffer and undo the hold fix. The
channel rule stays, because a moved cell can only lengthen the wire to the
other channel.

The next layout (R10) found one slew violation after the hold repair at
global route and put in 2 buffers. hold24032 then drives one buffer
(``load_slew26259``), and the worst slew at SS is 0.254 ns, at hold18372/Y
(limit 0.32 ns). The ECO held 55 new delay cells and found nothing more to
repair. The flow's setup and hold (+15.0 and +8.3 ps after the ECO) and
the router's result (0 violations) did not change.
