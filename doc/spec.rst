..
   ============================================================================
   spec.rst  Recifo-RFD design specification
   ============================================================================

===============================
Recifo-RFD Design Specification
===============================

Recifo-RFD is the compressed reference fetch and decompression unit of one
core of a four-core 8K video decoder. It is hardened as one flat ASAP7 block,
``recifo_rfd``, that runs ``core_clk`` at 1.475 GHz (678 ps) at the SS
corner. Reference frames are stored at a fixed 2.5:1 ratio, with each 16x4
tile of one 10-bit 4:2:0 plane coded in 256 bits, so the address of a tile
follows from its position. Ports, formats, registers and reset behaviour are
specified in the Recifo-RFD Interface Specification and are not repeated
here. Figures marked as plans or estimates will be replaced by measured
figures from the implementation.

1. Overview
===========

1.1 Data flow
-------------

A window request from the motion-compensation (MC) unit enters the request
FIFO at the north-west corner of the block. The request gate holds it until
the source core's watermark, less the deblocking delay, covers all the tile
rows that it touches. The gate then expands the request into tiles and
computes the address of each tile. The fetch tracker issues one single-beat
AXI4 read per tile, with up to 64 reads outstanding, and lands the returns in
a 128-tile buffer. Dispatch reads one landed tile per cycle, in sequence
order, into one of the decompression lanes. A lane parses one 4x4 sub-block
per cycle, dequantizes it, applies the inverse transform and writes the
160-bit result into the sub-block register file. The aligner reads four
sub-blocks per cycle to form each 16x4 window at any 4-sample offset, and
writes the window into the 64-window output buffer that feeds the MC.

1.2 Main figures
----------------

The following table gives the main figures of the block. Targets come from
the requirements. Measured figures come from the whole sign-off run R06
recorded in ``runs/``.

=================== ================================================ ========
Item                Value                                            Basis
=================== ================================================ ========
``core_clk``        1.475 GHz (678 ps) at SS, 0.63 V, 100 C          target
``ring_clk``        100 MHz, asynchronous to ``core_clk``            target
Scan shift          200 MHz on both clocks                           target
Lanes               ``LANES`` = 3, 2 to 4 accepted                   measured
Throughput          ``LANES``/4 tiles per ``core_clk`` cycle         target
Standard cells      85,174 after synthesis (82,000 planned)          measured
SRAM macros         4 fakeregfile_128x64 and 10 fakeregfile_64x64    plan
Die                 243.0 x 121.5 um (29,524.5 um\ :sup:`2`)         measured
SLVT share          At most 28 % of cells (11.3 % measured)          target
Static IR drop      At most 2 % per rail                             target
=================== ================================================ ========

``LANES`` is 3 because the first full-size synthesis gave 112,121 cells
with four lanes, 87,503 with three and 68,656 with two, and three is the
value nearest the planned 82,000 cells. Each lane came to about 20,000
cells against 11,000 in the plan.

2. Units
========

2.1 Unit list
-------------

The block is divided into the units in the following table. The cell counts
are the plan that the first synthesis will replace.

============ ========================================================= =======
Unit         Function                                                  Cells
============ ========================================================= =======
rfd_cfg      Ring node on ``ring_clk``, configuration registers,       2k
             holding copy, commit handshake and core-side shadows
rfd_wm       Watermark table of 4 cores by 16 slots, inputs            3k
             registered at the pins
rfd_gate     Request FIFO, head-of-line release, expansion into        5k
             tiles and windows, two-stage address pipeline
rfd_fetch    AR issue with 64 IDs, 128 slots, R landing, release       4k
             to dispatch in sequence order
rfd_tbuf     Four fakeregfile_128x64 side by side, one 256-bit tile    macros
             per address
rfd_disp     Tile-buffer read issue, lane selection, output-buffer     1k
             credits. The only stall point
rfd_lane     Parse, unpack, dequantize, inverse transform, clip and    11k
             register-file write, one instance per lane                each
rfd_sbrf     16 x 160-bit register file in flops, ``LANES`` write      16k
             ports and four read ports
rfd_align    Four reads per cycle, window at offset 0, 4, 8 or 12      3k
rfd_obuf     Ten fakeregfile_64x64 as a 64-window FIFO and a           3k
             registered output stage
============ ========================================================= =======

The SRAMs, clock gates and synchronizers are instantiated through wrappers
(``rfd_ram_128x64``, ``rfd_ram_64x64``, ``rfd_icg`` and ``rfd_sync``).

2.2 Configuration and commit
----------------------------

The ring node runs on ``ring_clk``. It decodes the six-byte packets of the
Interface Specification, section 5.2, holds the ring-side registers and
forwards each byte one cycle after it arrives. A commit copies the registers
into the holding copy and raises the request of a four-phase handshake. The
request crosses into ``core_clk`` through a two-stage synchronizer, and the
acknowledge returns through another.

On the rising edge of the synchronized request the core side lowers
``req_ready`` and waits until the request gate has computed the read
addresses of all accepted requests. It then loads the shadow copies from the
holding copy, marks them valid and raises the acknowledge. The ring side
lowers the request when it sees the acknowledge, and the core side lowers the
acknowledge when it sees the request fall. The handshake is complete when the
ring side sees the acknowledge low again. A commit that arrives during a
handshake sets the pending flag, and a pending commit starts when the
handshake completes. STATUS reports both states.

The holding copy is stable from before the request rises until the
acknowledge arrives, so its outputs reach the shadow registers without
synchronizers. These paths are constrained with a maximum delay and no hold
check. The holding copy is not reset by either reset.

2.3 Request gate and addressing
-------------------------------

The request FIFO sits at the west end, next to the ``req_`` pins, and
forwards requests east over two pipeline stages to the head-of-line check.
The check reads table entry (``req_core``, ``req_pic``), compares its
generation with ``req_gen`` and evaluates the release rule of the Interface
Specification, section 3.2, in 15 bits with no subtraction. A released
request is expanded into its tiles in the order of section 2.1 of that
specification. Each tile carries a record (``tile_meta_t``) with the
following fields: ``done`` (the tile completes a window), ``offset`` (the
window's left edge mod 4, in sub-blocks), ``tag`` and ``last``.

The tile address is computed over two stages. The products of slot and
PITCH and of tile row and stride are formed in the first stage, and the sum
with BASE, the plane offset and the tile column in the second.

2.4 Fetch slots and read IDs
----------------------------

Tiles are numbered in the order in which the gate emits them. The slot of a
tile is its sequence number mod 128, which is also its tile-buffer address.
A read is issued when the next slot is free and a read ID is free. At issue
the ID-to-slot table records the slot, and the tile's record is stored with
the slot. The following table gives the two resources and their lifetimes.

========= ===== ======================= ===================================
Resource  Count Taken                   Returned
========= ===== ======================= ===================================
Slot      128   When the read is issued When dispatch reads the tile
Read ID   64    When the read is issued When the read's R beat is accepted
========= ===== ======================= ===================================

An R beat is accepted in the cycle it arrives, because its slot was
reserved at issue. The beat's ID selects the slot, the 256 bits are written
to the tile buffer at that address, and the slot is marked landed with its
RRESP error flag. Dispatch sees the slot of the oldest tile and whether it
has landed. Reading it (``head_pop``) is the tile-buffer read issue, and the
next tile is presented in the following cycle.

A slot is either waiting for its return or landed, and not both, so the
tile buffer's write address and read address always differ.

3. Decompression
================

3.1 Lane pipeline
-----------------

Dispatch sends tile k to lane k mod ``LANES``. The following table gives the
stages of one tile, counted from the tile-buffer read issue in cycle c0, for
sub-block j (0 to 3).

========= ==============================================================
Cycle     Stage
========= ==============================================================
c0        Tile-buffer read issue
c1        Macro access. The 256 bits are captured in the lane's tile
          register
c2+j      Parse (P). The 7-bit nibble pointer selects the header, LEN
          advances the pointer and the next qp follows from LEN. This
          loop takes one cycle and cannot be pipelined
c3+j      Unpack (U1). The payload is aligned by the pointer
c4+j      Unpack (U2). The groups are split by their widths into 16
          sign-extended levels, and the scale selects follow from qp
c5+j      Dequantize (Q). Each level is multiplied by SCALE[qp mod 6]
c6+j      Row transform, first half (T1a). The shift by qp/6 and the
          first butterfly of each row
c7+j      Row transform, second half (T1b)
c8+j      Column transform (T2)
c9+j      Register-file write (W). The samples are clipped to 0 to 1023
          on the way in. The entry can be read from c10+j
========= ==============================================================

The following table shows the occupancy of one lane for one tile. Each cell
gives the sub-block in that stage.

============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Stage        c0   c1   c2   c3   c4   c5   c6   c7   c8   c9   c10  c11  c12  c13
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Read issue   R
Macro access      A
P                      0    1    2    3
U1                          0    1    2    3
U2                               0    1    2    3
Q                                     0    1    2    3
T1a                                        0    1    2    3
T1b                                             0    1    2    3
T2                                                   0    1    2    3
W                                                         0    1    2    3
Readable                                                       0    0-1  0-2  0-3
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The last sub-block is readable at c13, at the limit of 13 cycles from read
issue. The row transform takes two stages because the dequantizer, the row
transform and the column transform each hold a carry network of 20 to 27
bits, and the unpack stages have no time left to take the scale select. The
clip is split off the column transform and applied at the register-file
write, where the path has time to spare. No spare cycle is left for a
register on the tile-buffer read data.

A lane takes a new tile every four cycles, and the next tile is captured at
its c1 while the parse of the previous tile's last sub-block is still in
progress. The tile register is therefore doubled, or the payload is aligned
in the parse cycle, so that no cycle is lost. The lanes have no stall input.
Throughput is ``LANES``/4 tiles per cycle.

3.2 Register file
-----------------

The register file (``rfd_sbrf``) holds 16 entries of 160 bits in flops. Each
entry also holds one error bit. The entry of a sub-block is its sequence
number mod 16, that is 4 x (k mod 4) + j for sub-block j of tile k. Sample
(r, c) of the sub-block is at bits [10(4r+c)+9 : 10(4r+c)].

Each lane has one write port and the aligner has four read ports. A read
port is a 16:1 select of 160 bits. A write in cycle n is readable in cycle
n+1, and a read in a cycle in which the entry is written returns the old
value. Tile k+4 starts writing at t(k+4)+9 or later, after tile k has
written its last entry at t(k)+12, so two write ports do not address the same
entry in one cycle. The register file is placed as one group beside the
lanes and the aligner. Its area, SLVT count and worst slack on the read
and the write paths are reported separately.

3.3 Aligner schedule
--------------------

The aligner reads the four sub-blocks of a window at c13 of the tile that
completes it (``done`` = 1). With o the window's offset, read port j gives
window column j as follows. When o is 0, port j reads sub-block j of tile k.
Otherwise it reads sub-block o+j of tile k-1 when o+j is at most 3, and
sub-block o+j-4 of tile k when it is larger. The window's error flag is the
OR of the four error bits. The window is written into the output buffer in
the same cycle. The aligner has no stall input.

An entry must be written before it is read, and must not be overwritten
before it is read. Let t(k) be the cycle in which dispatch issues tile k.
Because dispatch issues at most one tile per cycle and in sequence order,
t(k+n) >= t(k) + n. The window completed by tile k is read in cycle
t(k)+13.

The first condition holds because sub-block j of tile k is readable from
t(k)+10+j, which is at most t(k)+13, and the sub-blocks of tile k-1 are
readable by t(k-1)+13, which is at most t(k)+12.

For the second condition, the entries of tile k-1 are next written by tile
k+3, and those of tile k by tile k+4. Tile k+3 writes its sub-block j at its
c9+j, in cycle t(k+3)+9+j >= t(k)+12+j. The window reads sub-block j of tile
k-1 only for j >= o >= 1, so that write falls in cycle t(k)+13 or later.
Tile k+4 writes its sub-block j in cycle t(k)+13+j or later. The following
table gives the margins.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - Entry read
     - Read cycle
     - Earliest write
     - Margin
   * - Tile k-1, sub-block j, for j >= o >= 1
     - t(k)+13
     - t(k)+12+j
     - j-1 cycles
   * - Tile k, sub-block j, for j < o, or any j when o = 0
     - t(k)+13
     - t(k)+13+j
     - j cycles

The margin is zero in two cases: sub-block 1 of tile k-1 when tile k+3 is
issued three cycles after tile k, and sub-block 0 of tile k when tile k+4 is
issued four cycles after it. The write then falls in the read cycle and
takes effect at its end, after the read. If dispatch could issue two tiles in
one cycle, or out of order, tile k+3 could be issued two cycles after tile k
and overwrite sub-block 1 of tile k-1 one cycle before the read. With fewer
than four lanes, tiles are spaced further apart and the margins grow. The
added row-transform stage delays the writes and, through the dispatch delay
of 13 cycles, the reads alike, so the margins are those of the 12-cycle
schedule.

The checks use the schedule itself. Sub-block j of tile k must have been
written exactly 4-j cycles before the read, and no write may reach a read
entry in the 3-j cycles before the read, because only a later tile could
write it then. A further check ties the announcement of the last sub-block
to the tile register's load. The load flag is high in c1, and the last
sub-block is announced on the register-file write port in c11, one cycle
before it is written at the end of c12, so the check counts 10 cycles
between the two flags. The sub-block is readable in c13.

3.4 Output buffer and credits
-----------------------------

The output buffer (``rfd_obuf``) is a 64-window FIFO in ten fakeregfile_64x64
macros, with 64 bits of each window in each macro, followed by a registered
output stage that drives the ``win_`` ports. ``win_ready`` reaches only the
D-side enables of the output stage and the read enables of the ten macros.

Dispatch holds 64 credits, one for each window of the buffer. It reads a
tile with ``done`` = 1 only when it holds a credit, and takes the credit at
the read. A credit returns when a window is transferred on the window port.
The aligner therefore always finds room, and neither it nor the lanes need a
stall. Dispatch is the only stall point. It reads a tile only when the next
lane in round-robin order is free and, for a tile that completes a window,
when it holds a credit.

When ``win_ready`` stays low, the output buffer fills and dispatch runs out
of credits. Landed tiles then wait in the tile buffer, and AR issue stops
when all 128 slots are taken. The R channel is never stalled. With
``win_ready`` held at 1, a credit returns about 15 cycles after dispatch
took it (plan), far fewer than 64, and credits do not limit throughput.

3.5 Errors
----------

A tile whose read returned SLVERR or DECERR, or whose format is bad
(Interface Specification, section 4.4), is decoded as usual. Its error is
known after the last parse at c5, before the first register-file write at
c9, so all four entries of the tile carry it. A window that uses the tile
leaves with ``win_err`` = 1. Bad data cannot stop the pipeline.

4. Clocks, resets and test
==========================

4.1 Clocks
----------

The following table gives the clocks in each mode.

========= =========== ============ ===========================================
Mode      core_clk    ring_clk     Notes
========= =========== ============ ===========================================
func      678 ps      10 ns        Asynchronous. ``scan_en`` held at 0
shift     5.0 ns      5.0 ns       ``scan_en`` held at 1 by case analysis
========= =========== ============ ===========================================

Three groups of signals cross between the clocks: the commit request, the
acknowledge and the holding copy (section 2.2). The request and the
acknowledge each pass a two-stage synchronizer. The guarantees of a ring
reset in the Interface Specification, section 6.2, hold when ``core_clk``
runs at least four times as fast as ``ring_clk``.

``core_clk`` enters at the middle of the west edge. Flops and clock buffers
use LVT cells. Tree wires are estimated on M5, and the macros' clock pins
hang on the register tree.

4.2 Resets
----------

Reset is synchronous in both domains. ``core_rst_n`` is registered once at
the west edge (r0), then passes a second stage (r1) and a third stage (r2)
that is replicated with one copy per unit. Each unit's active-high reset is
its copy of r2. ``req_ready``, ``axi_arvalid``, ``axi_rready`` and
``win_valid`` are each masked after their flops while r0, r1 or r2 holds the
reset, so they fall in the cycle after the first edge that samples
``core_rst_n`` low and stay low until the unit flops have taken their reset
values. The following table gives the sequence, with L the first rising
edge that samples ``core_rst_n`` low and H the first that samples it high.

=========== =================================================================
Edge        Effect
=========== =================================================================
L           r0 asserts. The four masked outputs are 0 from the next cycle
L+1, L+2    r1, then the r2 copies assert
L+3         Unit flops take their reset values
H           r0 releases
H+1, H+2    r1, then the r2 copies release. The mask ends after H+2
H+3         First edge at which unit state changes. The block is out of reset
=========== =================================================================

For a pulse of one edge (H = L+1) the r2 copies hold the reset at L+3, so
the unit flops are reset at that edge, and the mask lasts until after it.
No minimum pulse length is needed.

Control state is reset. Datapath flops are not, and no output depends on
them before it is valid. ``ring_rst_n`` is registered once at the west edge,
and that register resets the ring node. The holding copy is not reset.

4.3 Clock gating
----------------

Clock gates are ICGx1 cells behind the ``rfd_icg`` wrapper, with their test
enable on ``scan_en``. They gate the pipeline stages, the register-file
entries, the lanes' tile registers and the write side of the output buffer.
The following rules apply.

- A clock gate is used only where its enable comes straight from a register.
- A register on a port path uses a D-side enable and no clock gate, so that
  its clock stays within 30 ps of the mean arrival.
- ``win_ready`` drives no clock gate.

A clock gate on the output stage, enabled by ``win_ready``, would put about
650 flops 80 to 100 ps ahead of the mean arrival and take the same time from
the 386.8 ps that ``win_ready`` has inside the block (DR-8 in the Recifo-RFD
Design Review).

4.4 Scan
--------

Every flop is a scan flop (SDFH). Scan is inserted after synthesis, and the
chains are stitched in placement order after a first global placement. A
chain never mixes clocks, so no lockup latch is needed. The following table
gives the chains.

========== ===================== ========== ================================
Chains     Clock                 Ports      Length
========== ===================== ========== ================================
0 to 15    ``core_clk``          scan_in,   Equal to within one flop, about
                                 scan_out   875 flops each (plan)
16         ``ring_clk``          bit 16     About 400 flops (plan)
========== ===================== ========== ================================

The SDFH cell has only an inverted output and drives the next stage from
it, so each stage inverts the shifted bit. A pattern leaves a chain of n
flops complemented when n is odd. The scan ports are added with the chains
and are tied off in the RTL.

5. Floorplan
============

5.1 Outline
-----------

The die is a 2:1 rectangle with its long edge north. The core area is the
standard-cell area of the netlist that enters floorplanning, scan flops
included, plus the macro area, at a utilization of 62 %::

   A_core = (A_cells + A_macros) / 0.62
   A_macros = 10 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 3,465 um2
   width = sqrt(2 x A_core),  height = width / 2

The plan's example is about 12,000 um\ :sup:`2` of cells, which gives
(12,000 + 3,465) / 0.62 = 24,944 um\ :sup:`2`. Rounded to 224 x 112 um this
is 25,088 um\ :sup:`2`. The measured cell area of the first netlist with scan
replaces this example, and the outline is fixed at RTL freeze.

5.2 North band
--------------

The north band is about 42 um high: a 6 um port strip along the edge, the
33.6 um height of the tile-buffer macros, and about 2.4 um to the first
standard-cell rows. The port strip holds the ``win_`` output registers and
the port buffers.

Below the strip one row holds the 14 macros. The ten output-buffer macros
(8.36 x 28.0 um) sit under the ``win_`` pins and the four tile-buffer macros
(8.36 x 33.6 um) under the ``axi_`` R pins. All macro pins are on the
macro's west edge on M4. The macros are placed in mirrored pairs, so that
the pin edges of a pair face one channel of at least 4 um, and the pairs
stand back to back. The channel also holds the hold buffers of the macro
inputs. The following table gives the width of the macro row.

=============== ====== ========================= ================
Group           Macros Width                     Total
=============== ====== ========================= ================
Output buffer   10     10 x 8.36 + 5 x 4.0 um    103.6 um
Tile buffer     4      4 x 8.36 + 2 x 4.0 um     41.4 um
Row             14                               145.0 um
=============== ====== ========================= ================

This leaves about 79 um of the 224 um edge for the request logic at the west
end and the fetch logic at the east end.

5.3 South band
--------------

The south band, about 70 um high, is placed from west to east as follows.

- The ring node and the reset registers at the west edge.
- The register file, as one placement group, and the aligner under the
  output buffer.
- The lanes beside the register file and under the tile buffer.
- The request gate, the watermark table, the address pipeline and the fetch
  tracker at the east end, under the ``axi_`` AR and ``wm_`` pins.

The request FIFO sits at the north-west corner and forwards requests east
over two pipeline stages. Data therefore flows in a U. It enters with the AXI
returns in the north-east, goes down into the lanes, west to the register
file and the aligner, and up into the output buffer under the window pins.

5.4 Pins
--------

The wide interfaces are placed on the north edge from west to east in the
order request, window, AXI, watermarks, with bits ascending from west to
east inside each bus. The order matches the pin order of the MC unit and
the fabric stop and is recorded in the pin-order file. Inside the AXI group
the R channel lies west of the AR channel, which puts the R pins over the
tile buffer and the AR pins next to the fetch tracker (plan). The fabric
stop's pin order must agree. Clocks, resets, the ring and scan are placed on
the west edge. The following table counts the signal pins from the
Interface Specification, section 1.

================ ====== =====================================================
Interface        Pins   Composition
================ ====== =====================================================
MC request       48     valid, ready, 4 + 1 + 2 + 2 + 11 + 11 + 3 + 4 + 8
Window           652    valid, ready, 640 data, 8 tag, last, err
AXI4 AR          68     valid, ready, 40 + 6 + 8 + 3 + 2 + 4 + 3
AXI4 R           267    valid, ready, 256 data, 6 ID, 2 response, last
Watermarks       76     4 + 4 + 16 + 52
North edge       1,111
West edge        57     2 clocks, 2 resets, ring 18, scan 35
================ ====== =====================================================

Across the 224 um north edge, 1,111 pins need an average pitch of 0.20 um.
On M5, the vertical pin layer of the platform with a 48 nm track pitch, this
is one pin on every fourth track (0.192 um), and the pins then take 213 um
of the edge.

6. Power
========

6.1 Grid
--------

The following table gives the layers of the power grid.

=========== ==========================================================
Layers      Use
=========== ==========================================================
M1, M2      Standard-cell rails
M5          Straps of 0.12 um at 2.7 um pitch, and straps of 0.312 um
            at 2.0 um pitch over each macro's M4 supply bars
M6          Straps of 0.416 um at 5.4 um pitch, a pair inside the port
            strip
M7          Straps of 0.544 um at 5.4 um pitch
M8, M9      Mesh of 2.0 um straps at 6 um pitch
M9          Supply sites, 40 um pitch per rail, each a 16 um pad that
            feeds its straps every 1.6 um along its length
=========== ==========================================================

Signals use M1 to M7 only. The M7 straps carry the current between the M6
straps and the mesh, and the vias between M5 and M6 are arrays of single
cuts, because a bar cut counts as one cut in the drop analysis. The grid
gives a static drop of 1.40 % on VDD and 1.29 % on VSS in run R10, with
the SRAMs counted at their Liberty power plus the figures of the
requirements.

6.2 Static IR drop
------------------

Static IR drop is held to 2 % per rail at the TT corner (14 mV at 0.70 V)
with the workload's activity. The grid is fed from sites on M9 at 40 um
pitch per rail, about 15 sites per rail on a 224 x 112 um block, rather than
from each strap. The macros are counted at 1.8 mW per fakeregfile_128x64
and 1.1 mW per fakeregfile_64x64, 18.2 mW for all 14. These are estimates
from the abstract models. The drop of the chip's grid above the block adds
to this budget.

7. Threshold voltages
=====================

Flops and clock buffers use LVT cells. RVT cells are used for recovery, and
SLVT cells only where a path needs them, up to 28 % of all cells (about
23,000 of the planned 82,000). The share is counted by a project
script from the final netlist.

8. Timing
=========

8.1 Corners and margins
-----------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with extracted parasitics, 5 % OCV and an uncertainty of 20 ps for setup and
8 ps for hold. TT is used for power and IR drop. Placed timing at SS, with
scan flops, clock gates, 5 % OCV and 20 ps uncertainty, must be within 5 %
of the period (33.9 ps) before routing is attempted.

8.2 Port budgets
----------------

Each port budget is the share of its clock's period that the outside uses,
counted from the mean clock arrival at the block's registers. The following
table gives the budgets and the time left inside the block for setup, which
is the period less the outside share and the 20 ps uncertainty. Each port
is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

============== ========== ======= ============ ==============
Ports          Clock      Share   Outside      Inside
============== ========== ======= ============ ==============
req\_, win\_   core_clk   40 %    271.2 ps     386.8 ps
axi\_          core_clk   50 %    339.0 ps     319.0 ps
wm\_           core_clk   55 %    372.9 ps     285.1 ps
core_rst_n     core_clk   50 %    339.0 ps     319.0 ps
ring\_         ring_clk   40 %    4,000 ps     5,980 ps
scan\_         5.0 ns     40 %    2,000 ps     2,980 ps
============== ========== ======= ============ ==============

In the shift mode the same shares apply to the 5.0 ns period. The minimum
outside delay is 0 for all ports, so hold at the ports is checked with no
outside delay. ``axi_rdata`` and the ``wm_`` inputs are registered at the
pins. ``win_ready`` reaches only D-side enables, about 250 ps (plan).

8.3 Internal paths
------------------

The following table gives the paths expected to limit the clock, with their
planned delays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - Parse loop (P)
     - 64:1 nibble select, pointer add and qp update, about 18 gate levels
       in one cycle
   * - Tile-buffer read to the lanes' tile registers
     - 218 ps macro clock-to-output plus the 10 % derate, then a 256-bit
       fan-out, about 530 ps to the farthest lane. The spare cycle now holds
       the second row-transform stage, so this path has no fallback and
       must close in one cycle
   * - Address pipeline
     - Slot x PITCH and tile row x stride in the first of two stages
   * - Register-file read to output-buffer write
     - 16:1 select on four ports and 50 ps macro setup, about 450 ps
   * - Macro inputs, hold
     - 50 ps, fixed with the platform's hold buffers in the macro channels
