..
   ============================================================================
   r13_top_trial.rst  Abstract rule, abstract checks and the top-level trial
   ============================================================================

===============================================================
R13 Abstract rule, abstract checks and the top-level trial
===============================================================

The layout was built from an empty build folder on the flow inputs of
release 1.0, and built again from synthesis after a content stamp changed
(last item below); the layout is made at a fixed thread count and repeats
exactly. ``make views`` then wrote the views with the new abstract generator,
``scripts/abstract_lef.py``. The timing models and the four SDCs came out
byte-equal to those of release 1.0 in ``handoff/``, and the pin-order file
equal to ``flow/pin_order.cfg``. The new abstract was copied to
``handoff/recifo_rfd.lef``. Then the following ran on that layout, side by
side.

- ``make abstract-check ABSTRACT_LEF=handoff/recifo_rfd.lef``
- ``make abstract-check-negative``
- ``make top-trial``
- ``make top-trial TRIAL_LEF=tests/abstract/recifo_rfd_v1.0.lef
  TRIAL_DIR=build/top_trial_v1.0``, the trial on the release 1.0 abstract

Abstract checks
===============

The new abstract passed both checks, and the access check failed where it
must::

   check_abstract: 6 passed, 0 failed
   PASS pin_shapes     1170 pins in the abstract, 1170 in the layout
   PASS clearance      0 pin shapes too near an obstruction
   PASS edge_access    0 of 1168 signal pins without a free path to a die edge
   PASS supply_access  0 of 80 supply pin shapes covered from above
   PASS full_layers    layers without pins: M1 M2 M3 M6 M7 M8
   PASS metal_covered  shapes by layer: M1 3221626, M2 1423869, M3 1073868, M4 413459, M5 185777, M6 72162, M7 26874, M8 3440, M9 1760
   PASS rule_width     obstructions with a rule width: M4 24, M5 24
   check_abstract_access: 7 passed, 0 failed

   PASS negative release_1.0: the check failed on {clearance edge_access}, as it must
   PASS negative seeded_faults: the check failed on {full_layers metal_covered supply_access}, as it must

On the release 1.0 abstract, clearance failed at all 1,248 pin shapes (the
1,168 signal pins and the 80 supply straps) and edge_access at all 1,168
signal pins. The old Tcl check had passed that abstract, because it
required M1 to M7 to be obstructed and did not look at the pins' access.

Top-level trial
===============

The trial on the new abstract passed every item::

   top_trial: die 291.0 169.5 um, block at (24.0, 24.0) um, 1168 ports placed
   top_trial: grid of M8, M9 and Pad straps, 2.0 um wide, M8 and M9 at a pitch of 6.0 um
   PASS grid_VDD check_power_grid found the rail in one piece
   PASS grid_VSS check_power_grid found the rail in one piece
   PASS ports       1168 signal pins on the block, 1168 top ports with a shape
   PASS violations  0 in the router's report, 0 lines not understood
   PASS signals     1168 of 1168 block signal pins joined to their top port
   PASS signal_obs  0 routing shapes overlap an obstruction
   PASS supplies    VDD 446402 wires and vias, 40 block pin shapes, 1 piece(s); VSS 470648 wires and vias, 40 block pin shapes, 1 piece(s)
   PASS supply_obs  0 overlaps
   PASS slack      0 interface figures below zero

The block-boundary slacks are in the Recifo-RFD Integration Notes, section
5.6. The worst are +21.1 ps of setup at ``win_ready`` and +39.1 ps of hold
at ``req_tag[6]``. The picture ``doc/images/rfd_top_trial.png`` shows the
routed top, drawn by ``make top-trial-image``.

On the release 1.0 abstract the router also reported no violation, joined
every pin and the grid check found each rail in one piece, but the check of
the routed top failed twice::

   FAIL signal_obs  1168 routing shapes overlap an obstruction
   FAIL supply_obs  800 overlaps
   check_top_trial: 4 passed, 2 failed

Each signal wire ends 0.024 um inside the block, on a pin that the
obstruction covers, and each of the 800 M9 landings of the V9 via arrays
lies in the M9 obstruction. The router reaches a pin through an obstruction
that covers it, and does not report it. The target stopped there, so the
top was not timed.

Findings on the way
===================

These came from trial runs of the same scripts on the way to the rule of
the Recifo-RFD Integration Notes, section 5.5, and were not kept as
results.

- An abstract whose M4 and M5 obstructions carried no rule width gave 2,336
  router violations: the spacing between each signal pin and the
  obstruction beside it, 0.024 um, where the router asked the 0.072 um of a
  wide shape. The keep-out cannot grow to 0.072 um, because the metal of
  another net lies at the minimum spacing of 0.024 um from 33 of the pins'
  shapes. The rule width of the minimum width cured it.
- The first generator exposed only the pin's own metal within 2 um of the
  pin. The access check found 40 shapes on M5 and 3 on M4 that lay neither
  under an obstruction nor in a pin, the far ends of longer wires. The
  generator now follows the pin's metal to its end.
- The grid generator cut a top M9 strap that was laid on the block's M9
  supply pins 2 um short of each pin, with a strap of 2.0 um, and 1.04 um
  short with one of 0.5 um, although strap and pin were of one net; the
  grid check then found the block's pins cut off from the rail. A macro
  grid with M9 stripes over the block held no shapes and stopped the grid
  generator. The top therefore reaches the pins from above, with Pad straps
  and V9 vias.
- A trial SDC first kept in ``constraints/`` changed the content stamp of
  synthesis and the layout, which read every SDC there, and the layout was
  rebuilt. It now lies in ``constraints/top/``, which the stamps do not
  read, and the hand-off SDCs name the commit of the two files that they
  are written from rather than of the whole folder.
