..
   ============================================================================
   integration.rst  Recifo-RFD integration notes for the chip
   ============================================================================

============================
Recifo-RFD Integration Notes
============================

Each of the four cores of the decoder carries one Recifo-RFD, hardened as
the flat block ``recifo_rfd``. The block's wide interfaces are on its north
edge, where it abuts the MC unit and faces the fabric stop. Its clocks,
resets, configuration ring and scan ports are on the west edge. Ports and
protocols are specified in the Recifo-RFD Interface Specification, and the
structure, floorplan and budgets in the Recifo-RFD Design Specification.
The notes below give what the block expects of the chip around it.

1. Neighbours
=============

1.1 MC unit
-----------

The MC unit abuts the north edge. The request pins are at the west end,
followed by the window pins, in the MC unit's pin order with bits ascending
from west to east. The outside share of the ``req_`` and ``win_`` budgets is
40 % of the ``core_clk`` period, 271.2 ps, counted from the mean clock
arrival at the block's registers. The MC's logic and the wires between the
two blocks must fit in that share, and clock skew between the MC's registers
and the block's counts against it.

The MC splits requests at band edges and clamps coordinates, because the
block checks neither. It must keep a request stable while ``req_ready`` is 0,
and use ``req_gen`` with the same slot generations that the watermark
sources broadcast.

1.2 Fabric stop
---------------

The fabric stop is an AXI4 read slave with 256-bit data, reached through the
``axi_`` pins east of the window pins. Its share of the budget is 50 % of the
period, 339 ps. Its reset must be ``core_rst_n``, which is the port's
ARESETn, so that no read is outstanding across a reset of the core.

The block issues single 32-byte beats with unique IDs, at most 64
outstanding, and accepts each R beat while it is out of reset. Returns may
come in any order. The decoder's worst case needs one beat per cycle, which
64 outstanding reads sustain while the read latency is at most 64 cycles
(43.4 ns at 1.475 GHz). Longer latencies reduce the throughput in
proportion.

1.3 Watermark sources
---------------------

Each of the four cores, this one included, drives one group of ``wm_``
signals. The inputs are registered at the pins, and the outside share is
55 % of the period, 372.9 ps. A source must follow three rules.

- It reports, for each of its 16 reference slots, the first luma row of its
  band that is not yet final, or 8191 once the whole band is final.
- It changes the slot's generation bit when the slot is given to a new
  picture.
- It repeats the values of its 16 slots in rotation whenever it has no new
  update.

The third rule rebuilds the block's table after a core reset, which empties
it. A source that stops broadcasting after its last update would otherwise
hold all requests to that picture after a reset.

1.4 Configuration ring
----------------------

The block is one node of the configuration ring. It takes bytes on
``ring_in`` and passes them on ``ring_out`` one ``ring_clk`` cycle later.
A packet reaches this node when its hop count equals the number of nodes
between the point where firmware injects packets and this node, so the
firmware must know the node's position on the ring. The ring's share of the
budget is 40 % of the 10 ns period.

``ring_clk`` is asynchronous to ``core_clk`` and arrives on its own pin,
even where the chip derives it from the core's clock. Its frequency must be
at most a quarter of that of ``core_clk`` whenever a commit or a ring reset
can occur. At 100 MHz against 1.475 GHz the ratio is 14.75.

2. Resets and configuration
===========================

Both resets are synchronous and active low, and each needs its clock running.
A ``core_rst_n`` pulse of any length resets the whole block, because the
handshake outputs stay masked until the three-stage reset pipeline has
reached every unit. Its outside share is 50 % of the period, 339 ps, from
the core's reset controller. ``ring_rst_n`` must reset the ring master
together with every node, so that no packet is cut in two.

After every core reset, ``req_ready`` stays 0 until a commit has completed,
so the reset sequence of the core must include a commit. A commit sent while
the core is in reset is held on the ring side and completes after the reset.
A commit whose handshake had already completed when the reset came does
not count, even though STATUS reads 0.
A ring reset alone leaves the core running with its loaded configuration,
but clears the ring-side registers, which must be written again before the
next commit. The following sequence brings the block up from power-on.

#. Start ``core_clk`` and ``ring_clk`` with both resets asserted.
#. Release ``ring_rst_n`` and write the configuration registers over the
   ring.
#. Release ``core_rst_n`` together with the fabric stop.
#. Send a commit and wait until STATUS reads 0.

The block then raises ``req_ready`` by itself. A commit during traffic
completes only after every accepted request has had its read addresses
computed, which includes waiting for its watermark. A commit is therefore
best sent between pictures.

3. Test
=======

In the shift mode ``scan_en`` is 1 and both clocks run at 200 MHz. The block
has 17 chains on ``scan_in`` and ``scan_out``. Chains 0 to 15 are on
``core_clk`` and differ in length by at most one flop, and chain 16 holds
the ``ring_clk`` flops. Each stage inverts the shifted bit, so a pattern
leaves a chain of odd length complemented. The chain lengths are given in the
netlist that is handed over.

4. Power
========

The block is fed on M9, at supply sites spaced 40 um apart on each rail.
Its static IR drop is held to 2 % per rail at TT, measured from those
sites with the workload's activity and macro powers estimated from abstract
models. The drop in the chip's grid between the bumps and the block's M9
sites adds to the block's, so the chip's budget for each rail must
cover the sum of the two.

5. Hand-off views
=================

The repository's Makefile builds the following views from the final layout.
None of them has been built yet.

================ ============================================================
View             Content
================ ============================================================
GDS              Layout with standard cells and macros merged
Abstract LEF     Outline, pins with their layers, and obstructions
Liberty, SS      Timing model at 0.63 V, 100 C, for setup and hold
Liberty, FF      Timing model at 0.77 V, 0 C, for hold
Netlist          Final netlist, with the scan chains and clock tree as laid
                 out
SPEF             Extracted parasitics, for flat timing of the chip
SDC              Constraints of the ``func`` and ``shift`` modes
Pin-order file   Order of the pins on the north and west edges
================ ============================================================

The Liberty models time only the block's ports. Paths inside the block are
covered by the block's sign-off, and a flat timing run of the chip needs the
netlist and the SPEF.
