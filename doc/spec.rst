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
here. Each measured figure names the run that made it.

1. Overview
===========

1.1 Data flow
-------------

A window request from the motion-compensation (MC) unit enters on the
request pins at the north-west corner of the block and is carried to the
request gate, which was placed at the east end (section 5.3). The gate
queues the request and holds it until the source core's watermark, less the
deblocking delay, covers all the tile rows that it touches. The gate then
expands the request into tiles and computes the address of each tile. The
fetch tracker issues one single-beat AXI4 read per tile, with up to 64 reads
outstanding, and lands the returns in a 128-tile buffer. Dispatch reads one
landed tile per cycle, in sequence order, into one of the decompression
lanes. A lane parses one 4x4 sub-block per cycle, dequantizes it, applies
the inverse transform and writes the 160-bit result into the sub-block
register file. The aligner reads four sub-blocks per cycle to form each 16x4
window at any 4-sample offset, and writes the window into the 64-window
output buffer that feeds the MC.

1.2 Main figures
----------------

The following table gives the main figures of the block. The targets come
from the requirements. The measured figures come from the release run R16,
made from a clean checkout of commit 01b4d9a, except the lane count, which
the trial synthesis R01 set. Both runs are recorded in ``runs/``. Release
1.2, a metal fix on the same base layers (section 5.6), kept every figure
of the table in its release run R18, apart from 1.1 ps less shift setup
(+1,963.1 ps). The four-lane derivative ``rfd4`` of release 2.0 has its own
figures in section 9.

=================== ============================ =========================== =====
Item                Target                       Measured                    Run
=================== ============================ =========================== =====
``core_clk``        1.475 GHz (678 ps) at SS,    +17.9 ps setup slack (func) R16
                    0.63 V, 100 C
Hold                8 ps uncertainty, FF and SS  +9.1 ps (FF), +20.3 ps (SS) R16
``ring_clk``        100 MHz, asynchronous to     timed by sign-off, passed   R16
                    ``core_clk``
Scan shift          200 MHz on both clocks       +1,964.2 ps setup, +9.1 ps  R16
                                                 hold
Lanes               ``LANES`` from 2 to 4,       ``LANES`` = 3               R01
                    4 planned
Throughput          ``LANES``/4 tiles per cycle  750 tiles per 1,000 cycles  R16
                                                 (100 %)
Standard cells      about 82,000                 85,174 after synthesis,     R16
                                                 102,734 routed
SRAM macros         4 fakeregfile_128x64 and     14, placed in one row       R16
                    10 fakeregfile_64x64
Die                 2:1, long edge north         243.000 x 121.500 um        R16
                                                 (29,524.5 um\ :sup:`2`)
Utilization         62 % at the floorplan        61.77 %, 62.21 % with the   R16
                                                 spare cells
SLVT share          at most 28 % of cells        11.1 %                      R16
Power, TT           not limited                  188.2 mW, an estimate       R16
Static IR drop, TT  at most 2 % per rail         1.40 % VDD, 1.29 % VSS      R16
=================== ============================ =========================== =====

The routed cell count leaves out tap and fill cells and includes the 1,035
spare cells. The power and the IR drop are estimates, because the SRAMs are
counted at the power of abstract models (section 6.3).

``LANES`` is 3 because the first full-size synthesis gave 112,121 cells
with four lanes, 87,503 with three and 68,656 with two, and three is the
value nearest the planned 82,000 cells (R01). Each lane came to about
19,700 cells against 11,000 in the plan.

2. Units
========

2.1 Unit list
-------------

The block is divided into the units in the following table. The cell counts
are taken by instance name from the synthesis netlist and the routed layout
of R16. The 14 macros and the 96,524 tap, fill and decap cells are not
counted.

========= ========= ============================================ ========= =======
Module    Instance  Function                                     Synthesis Routed
========= ========= ============================================ ========= =======
rfd_reset u_reset   Reset pin registers, reset stages and one           15      14
                    copy per unit
rfd_cfg   u_cfg     Ring node on ``ring_clk``, configuration         1,707   1,706
                    registers, holding copy, commit handshake
                    and core-side shadows
rfd_wm    u_wm      Watermark table of 4 cores by 16 slots,          2,330   2,326
                    inputs registered at the pins
rfd_gate  u_gate    Pin registers, request queue, head-of-line       5,338   5,290
                    release, expansion into tiles, address
                    pipeline
rfd_fetch u_fetch   Tile queue, AR issue with 64 IDs, 128 slots,     6,643   6,566
                    R landing, release to dispatch in sequence
                    order
rfd_tbuf  u_tbuf    Four fakeregfile_128x64 side by side, one          256     512
                    256-bit tile per address
rfd_disp  u_disp    Tile-buffer read issue, lane selection,            450     450
                    output-buffer credits. The only stall point
rfd_lane  g_lane[0] Decompression lane 0 (section 3.1)              17,594  17,002
rfd_lane  g_lane[1] Decompression lane 1                            17,489  16,980
rfd_lane  g_lane[2] Decompression lane 2                            17,483  16,906
rfd_sbrf  u_sbrf    16 x 160-bit register file in flops,             5,920   5,855
                    ``LANES`` write ports and four read ports
rfd_align u_align   Four reads per cycle, window at offset 0, 4,         0       0
                    8 or 12
rfd_obuf  u_obuf    Ten fakeregfile_64x64 as a 64-window FIFO        9,069   9,376
                    and a registered output stage
Spares              69 groups of spare cells (``spare_*``),              0   1,035
                    section 5.5
Other               Top-level logic, clock tree, repair, hold          880  18,716
                    and port buffers
Total                                                               85,174 102,734
========= ========= ============================================ ========= =======

The aligner has no cells of its own. Synthesis flattens the block, and the
aligner's read-address adds and error OR, together with the register file's
four read selects, carry names in the scope of the output buffer, whose
macro inputs and registers they feed. The u_obuf counts therefore include
them, and the u_sbrf counts hold the entries and the write side only.

Cells that the layout flow adds or remaps take names of their own and, the
spares aside, count under Other. In the routed layout these are 8,105 hold
buffers, 7,427 repair buffers and remapped gates, 1,233 clock buffers, 1,107
port buffers and 844 top-level cells. The routed count of u_tbuf includes
256 tie cells added with the floorplan.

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

A request is registered at the pins and passes two transport stages into a
16-entry request queue. The transport stages form the product of ``req_y``
and the plane's stride, and the release threshold, which is the last luma
row plus 1 plus DELAY in 15 bits, so the release test needs no
subtraction. The request pins are at the north-west corner, but the pin
registers were placed beside the tile buffer and the rest of the gate at
the east end (section 5.3).

From the queue a request passes stage A, which reads table entry
(``req_core``, ``req_pic``) and sums the address terms, and then stage B,
the head-of-line check. Stage B compares the entry's generation with
``req_gen`` and evaluates the release rule of the Interface Specification,
section 3.2, in every cycle, and registers the result. A released request
is expanded into its tiles in the order of section 2.1 of that
specification, one tile per cycle while the gate holds one of 8 credits for
the fetch tracker's tile queue. Each tile carries a record
(``tile_meta_t``) with the following fields: ``done`` (the tile completes a
window), ``offset`` (the window's left edge mod 4, in sub-blocks), ``tag``
and ``last``.

The tile address is formed over these stages. Stage A adds BASE, the slot
times PITCH, the plane offset, the row product and the first tile column in
carry-save form, and stage B holds the sum and the carry. The expansion
stage adds the two at release and adds the stride at each new tile row. A
last stage adds the tile column and drives the tile to the fetch tracker.

2.4 Fetch slots and read IDs
----------------------------

Tiles are numbered in the order in which the gate emits them, and wait for
issue in an 8-entry tile queue. Tile s takes slot s mod 128, which is also
its tile-buffer address, and read ID s mod 64. Its read is issued when the
next slot is free and ID s mod 64 has returned. At issue the ID records the
top bit of the slot, which with the ID gives the slot, and the tile's
record is stored with the slot. The following table gives the two
resources and their lifetimes.

========= ===== ======================= ===================================
Resource  Count Taken                   Returned
========= ===== ======================= ===================================
Slot      128   When the read is issued When dispatch reads the tile
Read ID   64    When the read is issued When the read's R beat is accepted
========= ===== ======================= ===================================

An R beat is accepted in the cycle it arrives, because its slot was reserved
at issue. The beat is registered at the pins. In the next cycle its ID
selects the slot, the 256 bits are written to the tile buffer at that
address, and the slot is marked landed with its RRESP error flag. Dispatch
sees the slot of the oldest tile and whether it has landed. Reading it
(``head_pop``) is the tile-buffer read issue, and the next tile is presented
in the following cycle.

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
          loop takes one cycle and cannot be pipelined. The sub-block is
          aligned by the pointer into the sub-block register
c3+j      Unpack (U1). The four groups are aligned by the offsets that
          their widths give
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
progress. Because the sub-block is aligned out of the tile register in the
parse cycle, one tile register is enough and no cycle is lost. The lanes
have no stall input. Throughput is ``LANES``/4 tiles per cycle.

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
entry in one cycle.

The entries and the write side (u_sbrf) are held in a band under the window
buffer (section 5.3). The read selects and the aligner's read-address adds
carry the output buffer's names (section 2.1), so the register-file report
(``scripts/regfile_report.tcl``) finds the read ports in the routed netlist.
Their ends are the data inputs outside u_sbrf that the entries reach
through logic alone: the 640 write-data inputs of the window-buffer macros
and the output buffer's error register. Their cells are all the logic in
the fan-in of those ends, back to the first register, and their starts are
the registers found there: the 2,576 entry flops and the four flops of the
read-address register ``u_disp.delay_slot``, which holds the window's first
entry. The report fails if a start is anything else. It gives the area,
cell count and SLVT count of u_sbrf and of the read ports, and the worst
slack of the write paths, which end in u_sbrf, and of the read paths, from
the entries and from the read-address register to the read ends, at SS for
setup and at FF for hold. Section 8.3 gives its results.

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
output stage that drives the ``win_`` ports. ``win_ready`` reaches only
enables: the D-side enables of the output stage, the read enables of the ten
macros, and the enables of the read address and read pointer registers,
which follow the read enable.

Dispatch holds 64 credits, one for each window of the buffer. It reads a
tile with ``done`` = 1 only when it holds a credit, and takes the credit at
the read. A credit returns when a window is transferred on the window port.
The aligner therefore always finds room, and neither it nor the lanes need a
stall. Dispatch is the only stall point. It reads a tile only when the next
lane in round-robin order is free and, for a tile that completes a window,
when it holds a credit.

When ``win_ready`` stays low, the output buffer fills and dispatch runs out
of credits. Landed tiles then wait in the tile buffer, and AR issue stops
when all 128 slots are taken. The R channel is never stalled.

The following table gives the path of one credit with ``win_ready`` held at
1, counted from the cycle c0 in which dispatch reads the tile and takes the
credit.

===== =================================================================
Cycle Event
===== =================================================================
c13   The aligner writes the window into the macros
c14   The macros are read
c15   The output stage is loaded
c16   The window is on the port and is transferred
c17   ``credit_return`` is high, and the count is raised at the end of
      the cycle
c18   The credit can be taken again
===== =================================================================

A credit can thus be taken again 18 cycles after it was taken, far fewer
than 64 cycles, and credits do not limit throughput.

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

Reset is synchronous in both domains. ``core_rst_n`` is registered once
(r0), then passes a second stage (r1) and a third stage (r2) that is
replicated with one copy per unit, ten copies with three lanes. Each unit's
active-high reset is its copy of r2. ``req_ready``, ``axi_arvalid``,
``axi_rready`` and ``win_valid`` are each masked after their flops while r0,
r1 or r2 holds the reset, so they fall in the cycle after the first edge
that samples ``core_rst_n`` low and stay low until the unit flops have taken
their reset values. The following table gives the sequence, with L the first
rising edge that samples ``core_rst_n`` low and H the first that samples it
high.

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
them before it is valid. ``ring_rst_n`` is registered once on ``ring_clk``,
and that register resets the ring node. The node also takes the pin itself
into its byte acceptance, so a byte that arrives at the first edge that
samples ``ring_rst_n`` low is dropped. The holding copy is not reset.

The reset pins are on the west edge, ``core_rst_n`` at y = 62.75 um and
``ring_rst_n`` at y = 75.37 um, but the reset registers were placed near
the middle of the die, about 150 um from the pins. The following table
gives their positions in R16, as cell origins.

=================== ============================== =========================
Register            Instance                       Position (um)
=================== ============================== =========================
r0                  ``u_reset.core_rst_pin``       (149.6, 63.7)
r1                  ``u_reset.core_rst_middle``    (165.1, 79.4)
r2, ten copies      ``u_reset.core_rst[0]`` to     x = 113.9 to 207.3,
                    ``[9]``                        y = 46.7 to 98.6
Ring reset          ``u_reset.ring_rst``           (150.6, 70.2)
=================== ============================== =========================

``core_rst_n`` reaches r0 through an inverter and a buffer. ``ring_rst_n``
passes two inverters, the first at its pin, to the ring node's
byte-acceptance gate, which lies beside the ring reset register at
(151.4, 69.9) um, and a third one to the register. Most of the ring node's
cells lie further east, at x = 192.3 to 203.7 um (section 5.3).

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
gives the chains of R16, as the scan shift simulation measured them, with
17,760 flops in all.

============ ============ ============== ======================================
Chains       Clock        Ports          Flops in each chain
============ ============ ============== ======================================
0 to 15      ``core_clk`` ``scan_in``,   1,079 in chains 0, 2, 5, 8, 10 and 13,
                          ``scan_out``   1,080 in the others
                          bits 0 to 15
16           ``ring_clk`` bit 16         486
============ ============ ============== ======================================

The SDFH cell has only an inverted output and drives the next stage from
it, so each stage inverts the shifted bit. A pattern leaves a chain of n
flops complemented when n is odd, which applies to the six chains of 1,079
flops. The scan ports are added with the chains and are tied off in the
RTL.

5. Floorplan
============

5.1 Outline and utilization
---------------------------

The die is a 2:1 rectangle with its long edge north, and the core lies
1.08 um (four rows) inside it on every side. The outline was frozen at RTL
freeze, sized for a starting utilization of 62 % of the netlist that entered
floorplanning. The following table gives the areas of that netlist, with
each of its 17,760 flops counted as its scan twin.

==================== ================================ ===================
Part                 Composition                      Area (um\ :sup:`2`)
==================== ================================ ===================
Standard cells       85,174 cells                     14,315.4
Window-buffer macros 10 x 8.36 x 28.0 um              2,340.8
Tile-buffer macros   4 x 8.36 x 33.6 um               1,123.6
Total                                                 17,779.8
==================== ================================ ===================

A die of width W has a core of (W - 2.16) x (W/2 - 2.16) um. Its height
must be a whole number of 0.27 um rows, so W is a multiple of 0.54 um. The
outline follows as below::

   A_core      = 17,779.8 / 0.62 = 28,677.1 um2
   (W - 2.16) x (W/2 - 2.16) = 28,677.1 um2, so W = 242.73 um
   W           = 450 x 0.54 = 243.000 um, H = 121.500 um
   die         = 29,524.5 um2
   core        = 240.84 x 119.34 um = 28,741.8 um2, 442 rows of 4,460 sites
   utilization = 17,779.8 / 28,741.8 = 61.86 %

243.000 um is the smallest such width that keeps the utilization at or
below 62 %. The next smaller one, 242.46 um, would give 62.14 %.

The floorplan script reports the 61.86 % above, from the netlist as it is
read. The floorplan check measures the floorplan as written, after the
floorplan's repair has removed 337 buffers of synthesis and added 938 tie
cells, which leaves 14,290.0 um\ :sup:`2` of standard cells (counts from
R16). The check measured 61.77 % in R16, inside its band of one point
around 62 %. It reads the floorplan before the spare cells are placed with
the tap cells, and with them the utilization of the block at the floorplan
is 62.21 % (section 5.5).

The clock tree, the timing repair and the hold cells are added later.
Sign-off counted 15,818.0 um\ :sup:`2` of standard cells in the routed
block of R16, tap and fill cells not counted. With the macros they take
67.1 % of the core, and 9,459 um\ :sup:`2` (32.9 %) is left to the halos,
the pin channels, the tap and fill cells and any further repair.

5.2 North band
--------------

The north band holds a port strip along the north edge and, below it, one
row of the 14 macros. From the die edge down it takes the 1.08 um core
margin, the 6.0 um port strip, the macros and their 1 um halo, which is
41.8 um over the tile buffer (33.6 um macros) and 36.1 um over the window
buffer (28.0 um macros). The port strip holds the ``win_`` output registers
(631 of the 640 data bits in R16) and the port buffers.

The pin and macro scripts share one plan of the band in columns from west
to east, with 1 um kept free at each end of the core. The following table
gives the columns.

========================= ================================== ==========
Column                    Composition                        Width (um)
========================= ================================== ==========
Request pins              48 x 0.144                              6.912
Window-buffer row         10 x 8.36 + 5 x 6.0 + 4 x 2.0         121.600
Tile-buffer row           4 x 8.36 + 2 x 6.0 + 1 x 2.0           47.440
AXI address and           144 x 0.144                            20.736
watermark pins
Ends                      2 x 1.0                                 2.000
Gaps between columns      3 x 14.051                             42.152
Core width                                                      240.840
========================= ================================== ==========

The plan has 42.15 um to spare on the core width, and the gaps share it
equally. The script stops with an error when the spare width would be
negative.

Each pair of macros faces one pin channel of 6.0 um. The west macro of a
pair is mirrored, so that the pins of both, which lie on M4 along each
macro's west edge, face the channel. Pairs stand back to back 2.0 um
apart. Soft blockages keep logic out of the channels, which hold the hold
buffers of the macro inputs. Each macro is then moved by up to three
sites (0.162 um) so that an M5 track crosses the middle of its pin column
(R05). The following table gives the row as placed in R16.

============== ==================== ==================== ============ ============
Group          x (um)               y (um)               Pin channel  Back to back
============== ==================== ==================== ============ ============
Window buffer  23.058 to 144.818    86.400 to 114.400    5.84 to      1.79 to
                                                         6.17 um      2.12 um
Tile buffer    158.706 to 206.162   80.736 to 114.336    6.11 um      1.79 um
============== ==================== ==================== ============ ============

The floorplan check requires at least 4 um in each pin channel, so the
narrowest channel keeps 1.84 um of margin. The macro tops lie 6.02 um
(window buffer) and 6.08 um (tile buffer) under the core edge, inside the
check's 6.0 +/- 0.3 um.

Standard-cell rows continue beside the macro row outside the halos. The
following table gives their width in R16.

============================== ===================== ==========
Space                          x (um)                Width (um)
============================== ===================== ==========
West of the window buffer      1.08 to 22.06              20.98
Between the two buffers        145.82 to 157.71           11.89
East of the tile buffer        207.16 to 241.92           34.76
============================== ===================== ==========

5.3 South band
--------------

The south band is the core below the macro row, 84.3 um high under the
window buffer and 78.7 um under the tile buffer. Only the register file
is constrained there. Its cells stay in a band as wide as the window-buffer
row and 1 um under it, whose height holds them at 45 % density. In R16 the
register file held 1,480 um\ :sup:`2` of cells at the floorplan, which
gives the following band::

   height = 1,480 um2 / 0.45 / 121.77 um = 27.0 um
   band   = x 23.06 to 144.83 um, y 58.32 to 85.32 um

Bits 40r to 40r+39 of each entry hold sample row r, which goes into one
quarter of the window-buffer macros, so each slice of the register file lies
under its own macros and the 640 read bits run straight up (R04).

The placer puts every other unit. The following table gives where it put
them in R16, after detailed placement, as the range from the 10th to the
90th percentile of each unit's cells in x and in y. The aligner is not kept
as a level of its own in the netlist, and the spare groups (section 5.5)
are fixed before placement and are left out.

=============================== ======= ================== ==================
Unit                            Cells   x (um)             y (um)
=============================== ======= ================== ==================
Lane 2 (``g_lane[2]``)          17,023  4.5 to 124.9       5.4 to 99.1
Lane 0 (``g_lane[0]``)          17,246  44.4 to 125.1      8.1 to 43.2
Register file (``u_sbrf``)      5,857   33.3 to 134.9      60.5 to 82.3
Output buffer (``u_obuf``)      9,530   35.9 to 151.5      49.4 to 116.9
Lane 1 (``g_lane[1]``)          17,207  145.6 to 190.6     8.9 to 64.8
Dispatch (``u_disp``)           450     159.9 to 203.5     34.0 to 77.5
Tile buffer (``u_tbuf``)        512     168.2 to 196.5     95.6 to 116.1
Ring node (``u_cfg``)           1,706   192.3 to 203.7     45.4 to 75.3
Reset registers (``u_reset``)   14      113.9 to 190.3     47.2 to 79.4
Request gate (``u_gate``)       5,303   207.0 to 236.3     53.5 to 107.2
Fetch tracker (``u_fetch``)     6,599   204.4 to 237.4     7.6 to 52.9
Watermark table (``u_wm``)      2,327   210.5 to 237.7     92.6 to 117.5
Repair and port buffers         8,143   17.0 to 217.3      20.2 to 119.9
=============================== ======= ================== ==================

Data therefore flows in a U. It enters with the AXI returns at the tile
buffer in the north-east, goes down into the lanes, west to the register
file and up into the output buffer under the window pins. The request pins
are at the north-west corner, but the request gate was placed at the east
end and its pin registers beside the tile buffer (x = 145 to 204 um), so
the request inputs cross the window-buffer row on port buffers. The ring
node and the reset registers were placed in the middle and east of the
band, away from their pins on the west edge.

5.4 Pins
--------

The wide interfaces are on the north edge, from west to east in the order
request, window, AXI read, AXI address and watermarks, with bits ascending
from west to east inside each bus. The order matches the pin order of the
MC unit and the fabric stop, and is recorded in the pin-order file, which a
script writes from the RTL port list. The AXI read pins stand over the
tile-buffer macros and the AXI address pins east of them, and the fabric
stop's pin order must agree. Clocks, resets, the ring and scan are on the
west edge. The following table counts the signal pins from the Interface
Specification, section 1.

================ ====== =====================================================
Interface        Pins   Composition
================ ====== =====================================================
MC request       48     valid, ready, 4 + 1 + 2 + 2 + 11 + 11 + 3 + 4 + 8
Window           652    valid, ready, 640 data, 8 tag, last, err
AXI4 R           267    valid, ready, 256 data, 6 ID, 2 response, last
AXI4 AR          68     valid, ready, 40 + 6 + 8 + 3 + 2 + 4 + 3
Watermarks       76     4 + 4 + 16 + 52
North edge       1,111
West edge        57     2 clocks, 2 resets, ring 18, scan 35
================ ====== =====================================================

North pins are M5 shapes of 0.024 x 0.240 um at the die edge and west pins
M4 shapes of 0.240 x 0.024 um, each on a routing track of its layer (48 nm
pitch). The window and AXI read pins are spread evenly over the width of
their macro row and snapped to the tracks, so they fall three or four
tracks apart. The other north groups are three tracks (0.144 um) apart. The
following table gives the pins as placed in R16.

==================== ====== ===== ======================= =====================
Group                Pins   Layer Span (um)               Pitch (um)
==================== ====== ===== ======================= =====================
Request              48     M5    x = 2.076 to 8.844      0.144
Window               652    M5    x = 23.052 to 144.636   0.144 or 0.192,
                                                          mean 0.187
AXI read             267    M5    x = 158.700 to 206.124  0.144 or 0.192,
                                                          mean 0.178
AXI address          68     M5    x = 220.188 to 229.836  0.144
Watermarks           76     M5    x = 229.980 to 240.780  0.144
Ring, reset, clock   22     M4    y = 75.852 to 60.732    0.48 (ring)
Scan                 35     M4    y = 58.764 to 42.444    0.48
==================== ====== ===== ======================= =====================

The north pins take 196.4 um of the 243.0 um edge. The other 46.6 um are
the three gaps of 14.06 to 14.21 um between the column groups and 2.1 to
2.2 um at each corner. At the densest pitch used, 0.144 um, the 1,111 pins
would need 159.8 um (1,110 x 0.144 um), so the 238.84 um between the 1 um
end margins of the core leave 79.0 um, room for about 548 more pins. On the
west edge the 57 pins take 33.4 um of 121.5 um, and ``core_clk`` lies
18 nm from the middle of the edge.

5.5 Spare cells
---------------

The base layers hold groups of spare cells, so that a functional fault
found after the base layers are released can be fixed by a change of the
metal and via layers alone. The spares are sized for the usual late fix, in
which a condition is changed or an enable is added in one unit and a few
register bits are added. Such a fix needs a handful of two-input gates, an
inverting complex gate, an exclusive OR for a compare, a 2:1 selection and
one or two flops. The kit has no multiplexer cell, so the selection is an
AO22 fed by one of the group's inverters. The following table gives one
group and what each cell serves in a fix.

======================== ===== ==============================================
Cell                     Count Use in a fix
======================== ===== ==============================================
``DFFHQNx1_ASAP7_75t_L`` 2     Added register bits (inverted output)
``XOR2x1_ASAP7_75t_L``   1     Compare or parity of two bits
``AO22x1_ASAP7_75t_L``   1     2:1 selection, with an inverter for the select
``AOI22x1_ASAP7_75t_L``  1     Changed condition of four inputs
``OAI22x1_ASAP7_75t_L``  1     Changed condition of four inputs
``NAND2x1_ASAP7_75t_L``  2     Added enable or qualifier
``NOR2x1_ASAP7_75t_L``   2     Added enable or qualifier
``INVx2_ASAP7_75t_L``    2     Polarity, select complement
``BUFx2_ASAP7_75t_L``    1     Drive to a load beyond the next group
``TIELOx1_ASAP7_75t_L``  1     Ties the group's inputs low
``TIEHIx1_ASAP7_75t_L``  1     Ties the NOR and OAI inputs high
Total                    15    1.808 um\ :sup:`2`, two rows of 3.4 um
======================== ===== ==============================================

The cells are LVT, as the block's flops and most of its logic are. Every
input is tied to the TIELO or TIEHI cell of its own group and every other
output is left open, so a spare draws only leakage. The flops' clock pins
are tied low and load no clock net, and the flops are on no scan chain. A
bit that a fix adds with them is therefore not tested by scan. The outputs
of the x1 cells may load 46 fF in the kit's SS library, and the 36 um route
between neighbouring groups takes about 6 fF, so every spare can drive a
pin in the next group.

The groups lie on a checkerboard of 18 um squares over the core, so that
every point lies within 18 um, measured along x and y, of a group's middle.
A group is put at the free sites nearest its point, and the 2 um left to
the 20 um limit allow for that move. Points on the macros get no group, and
further groups are added in the pin channels, in the port strip and beside
the macros at the farthest site left out of reach, until every
standard-cell site of the core lies within 20 um of the middle of a full
group. In R16 the pattern placed 49 groups and 20 were added, 69 in all,
and the farthest site lies 19.84 um from a group. The register-file band
holds nine groups.

The spares add 1,035 cells and 124.8 um\ :sup:`2` of cell area, 0.43 % of
the core. With them the standard cells and macros at the floorplan take
62.21 % of the frozen outline's core, against 61.77 % without them.

The groups are placed after the tap cells and before global placement, as
fixed instances marked dont_touch, and their tie nets are marked dont_touch
too. The timing repair, the clock tree, the router and the ECO stage
therefore neither move, resize, remove nor reuse a spare. Their names begin
with ``spare_`` and the group number, as in ``spare_07_nand1``, and each
group's tie nets are ``spare_07_lo`` and ``spare_07_hi``.

5.6 Metal fix of release 1.2
----------------------------

Release 1.2 adds the ERROR register (Recifo-RFD Interface Specification,
section 5.4) in the metal and via layers of release 1.1 alone. Every cell
and the fill stay where release 1.1 has them, and the fix is made of 22
spares from three groups. The ECO stage (``eco/eco.tcl``) finds every
object by query in release 1.1's final database, wires the spares and
reroutes the touched nets only.

The fix adds three register bits and one read term. In the fetch unit the
flag takes its next value from the landing registers and the unit's copy of
the core reset.

   read_error' = ~core_rst[3] & (read_error | land & land_error)

In the ring node the flag passes two synchronizer stages, and the term is
joined to the D pin of ``ring_out[0]`` after its hold select.

   ring_out[0]' = D | take & (byte_index == 2) & packet_local &
   (packet_op == read) & (packet_addr == 0x0E) & error_sync

Here D is the net that drove the pin in release 1.1. A byte for 0x0E drives
0 there, and ``ring_out`` holds its value when ``take`` is 0, so the term
carries ``take`` to keep that hold. Every flop of the block drives only
QN, so a register bit comes as its complement. Pairs of true literals go
into NAND gates and pairs of complements into NOR gates, and the term
passes five gates before the AO22 that joins it to D. The synchronizer stages keep the polarity of their RTL
registers through the group's inverters, so that equivalence pairs them
directly.

The groups are chosen by distance, measured along x and y, from the logic.
The core side takes the group nearest the ``land`` register (group 33,
6.3 um away). The synchronizer takes the nearest group to the ring node's
registers with both flops and both inverters free (group 26), and each
gate of the read term takes the nearest free cell of its kind, a NAND2 or
NOR2 first and then an AOI22 or OAI22 with tied inputs. The following
table gives each spare used, its function and the nets it joins, as the
ECO stage logs them (``6_0_eco_spares.txt``). Register outputs are named by
their register, and inputs not listed stay on the group's tie nets.

================== =================== ========================================= ==========================
Spare              Function            Inputs                                    Output
================== =================== ========================================= ==========================
``spare_33_oai0``  flag or landing     ~land, ~land_error, ``eco_read_error_n``  ``eco_read_error_hold``
                   error (OAI22)
``spare_33_ao0``   AND with reset      ~core_rst[3] (buffered copy               ``eco_read_error_next``
                   (AO22)              ``net5127``), ``eco_read_error_hold``
``spare_33_dff0``  flag ``read_error`` ``clknet_leaf_156_core_clk``,             ``eco_read_error_n``
                                       ``eco_read_error_next``
``spare_26_inv0``  polarity            ``eco_read_error_n``                      ``eco_error_capture_d``
``spare_26_dff0``  ``error_capture``   ``clknet_leaf_1_ring_clk``,               ``eco_error_capture_n``
                                       ``eco_error_capture_d``
``spare_26_inv1``  polarity            ``eco_error_capture_n``                   ``eco_error_sync_d``
``spare_26_dff1``  ``error_sync``      ``clknet_leaf_1_ring_clk``,               ``eco_error_sync_n``
                                       ``eco_error_sync_d``
``spare_33_nor0``  NOR2                ~byte_index[1], ~packet_op[0]             ``eco_read_op``
``spare_33_nor1``  NOR2                ~packet_local, ~packet_addr[3]            ``eco_read_addr_3``
``spare_33_aoi0``  NOR2 (AOI22)        ~packet_addr[2], ~packet_addr[1]          ``eco_read_addr_21``
``spare_33_nand0`` NAND2               ~byte_index[2], ~byte_index[0]            ``eco_read_index_n``
``spare_33_nand1`` NAND2               ~packet_op[1], ``eco_read_op``            ``eco_read_op_n``
``spare_26_nand0`` NAND2               ~packet_addr[7], ~packet_addr[6]          ``eco_read_addr_76_n``
``spare_26_nand1`` NAND2               ~packet_addr[5], ~packet_addr[4]          ``eco_read_addr_54_n``
``spare_26_aoi0``  NAND2 (AOI22)       ~packet_addr[0], ``eco_read_addr_3``      ``eco_read_addr_30_n``
``spare_26_oai0``  NAND2 (OAI22)       ``eco_read_addr_21``, take                ``eco_read_addr_take_n``
``spare_26_nor0``  NOR2                ``eco_read_index_n``, ``eco_read_op_n``   ``eco_read_byte``
``spare_26_nor1``  NOR2                ``eco_read_addr_76_n``,                   ``eco_read_high``
                                       ``eco_read_addr_54_n``
``spare_19_nor0``  NOR2                ``eco_read_addr_30_n``,                   ``eco_read_low``
                                       ``eco_read_addr_take_n``
``spare_19_nand0`` NAND2               ``eco_read_byte``, ``eco_read_high``      ``eco_read_select_n``
``spare_19_nor1``  NOR2                ``eco_read_select_n``,                    ``eco_read_flagged``
                                       ``eco_error_sync_n``
``spare_26_ao0``   OR into D (AO22)    ``eco_read_flagged``, ``eco_read_low``,   ``eco_ring_out_0_next``,
                                       D (``u_cfg.u_ring._0979_``)               D pin of ``ring_out[0]``
================== =================== ========================================= ==========================

``take`` is the output of the node's acceptance gate (``u_cfg.u_ring._0403_``),
which the stage finds as the first gate that ``ring_in_vld`` reaches through
its buffers and checks to be the AND of ``ring_in_vld``, ``ring_rst_n`` and
the inverted ring reset register. The flag's flop takes the ``core_clk``
leaf of ``land``, and both synchronizer stages the ``ring_clk`` leaf of
``ring_out[0]``; the stage checks that each leaf is driven by a tree
buffer, not a clock gate.

The fix adds, removes, moves and resizes no cell, so its sign-off sets a
goal of 0 on each of these figures. It joins 49 nets, and its goal on
rerouted nets is a ceiling of 49: the 22 nets that it creates, the 15
register outputs and ``take`` net of the read term, the 3 nets of the
flag's inputs, the 2 clock leaves, release 1.1's D net of ``ring_out[0]``
and the 6 tie nets of the three groups.

After the fix 66 groups are full. Groups 33 and 26 keep 5 and 2 unused
cells besides their tie cells, and group 19 keeps 10. The farthest
standard-cell site now lies 36.05 um from the middle of a full group, at
(206.1, 66.0) um beside group 26, and 96,225 of 1,654,157 sites lie beyond
20 um (R17). A later fix near the ring node would use the cells left in
groups 19 and 33 first.

6. Power
========

6.1 Grid
--------

The grid runs from the M1 and M2 rails of the cell rows to a mesh on M8 and
M9, whose M9 straps are the block's supply pins. Each VDD strap has a VSS
strap beside it. The following table gives the layers, with pitches per
rail.

=========== ========== ========== ==============================================
Layer       Width (um) Pitch (um) Use
=========== ========== ========== ==============================================
M1, M2      0.018      0.54       Standard-cell rails
M5          0.12       2.7        Core straps, one or two pairs in each macro
                                  pin channel
M5          0.312      2.0        Over each macro across its M4 supply bars,
                                  symmetric about its centre
M6          0.416      5.4        Horizontal straps, a pair inside the port
                                  strip
M7          0.544      5.4        Vertical straps that join M6 to M8
M8          2.0        6.0        Horizontal mesh
M9          2.0        6.0        Vertical mesh and supply pins
=========== ========== ========== ==============================================

Each rail has 40 M9 straps, from x = 6.08 to 240.08 um for VDD and from
x = 3.08 to 237.08 um for VSS (R16).

Signals use M1 to M7 only. Each macro bar has five V4 cuts to each M5 strap
over it. The vias between M5 and M6 are arrays of single cuts, 12 on a core
strap and 30 on a macro strap, because the drop analysis counts a bar cut
as one cut (R07). M8 and M9 are at the deck's largest width of 2 um, with
the 1 um spacing that wide metal needs.

6.2 Supply sites
----------------

The chip's bumps feed the block on M9, at sites 40 um apart in x and in y
on each rail. The sites of the two rails interleave on a 20 um grid, VDD
where both indices are even and VSS where both are odd, and the array is
centred on the die. With 16 um pads the die takes the following grid::

   columns = floor((243.0 - 16) / 20) + 1 = 12
   rows    = floor((121.5 - 16) / 20) + 1 = 6
   VDD at x = 11.5 + 40i, y = 10.75 + 40j   (i = 0 to 5, j = 0 to 2)
   VSS at x = 31.5 + 40i, y = 30.75 + 40j

Each rail thus has 18 sites. The outer pads stand 3.5 um inside the west
and east edges and 2.75 um inside the south and north edges. A pad feeds
each M9 strap of its rail that runs under it, along the whole 16 um, so
the feed points given to sign-off lie every 1.6 um on the strap's centre
line. A pad covers three straps of its rail at 12 sites and two at 6 sites,
so each rail has 12 x 30 + 6 x 20 = 480 feed points on 16 of its 40 M9
straps. The points are written again from the floorplan whenever the M9
straps move.

6.3 Static IR drop and power
----------------------------

Static IR drop is limited to 2 % of the supply per rail at the TT corner,
14.0 mV at 0.70 V, with the workload's activity in the func mode. The
following table gives the drop in the release run R16.

===== ================= ============= ================= ==================
Rail  Drop              Limit         Headroom          Worst point
===== ================= ============= ================= ==================
VDD   9.78 mV, 1.40 %   14.0 mV, 2 %  4.22 mV, 0.60 %   u_obuf.g_ram[3],
                                                        (66.3, 100.3) um
VSS   9.03 mV, 1.29 %   14.0 mV, 2 %  4.97 mV, 0.71 %   u_obuf.g_ram[5],
                                                        (91.0, 100.3) um
===== ================= ============= ================= ==================

The block thus keeps 30 % of the budget on VDD and 36 % on VSS. R07 built
the same grid with the same feed points and gave the same drops. Its
analysis put the peaks on the window-buffer macros' own M4 bars and M5
straps, between the middle of a bar, where the analysis feeds the macro,
and the straps 1 um on either side. The cells of the port strip reached
7.0 mV on VDD and 3.8 mV on VSS, and the cells below y = 60 um stayed
under 3 mV. The drop of the chip's grid between the bumps and the block's
M9 adds to these figures, so the chip's budget for each rail must cover the
sum. Current density was not checked.

The drop rests on 188.2 mW at TT in R16, of which the 14 macros draw
132.1 mW. Both are estimates, because the kit's fakeregfile macros are
abstract models with no characterized power. Sign-off counts each macro at
its Liberty power at the workload's activity, 8.1 to 8.2 mW (R07), plus the
figure that the requirements give for IR analysis, 1.8 mW for each
fakeregfile_128x64 and 1.1 mW for each fakeregfile_64x64 (18.2 mW for all
14). The requirements took these figures from the same abstract models, so
they are planning estimates and not measurements.

7. Threshold voltages
=====================

Flops and clock buffers use LVT cells. RVT cells are used for recovery, and
SLVT cells only where a path needs them. SLVT cells may make up at most 28 %
of the standard cells, tap, fill and decap cells not counted, and a project
script counts the share from the final netlist. R16 reported 11.1 % of
102,734 cells, the spares included. The following table gives the split in
the routed layout of R16.

========== ========== ==========
Threshold  Cells      Share
========== ========== ==========
LVT        37,905     36.9 %
RVT        53,469     52.0 %
SLVT       11,360     11.1 %
Total      102,734    100.0 %
========== ========== ==========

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
pins.

``win_ready`` drives only enables (section 3.4). In the routed layout of R16
its worst path takes 280.5 ps from the outside delay to the read enable of
``u_obuf.g_ram[2]``, 86.2 ps of it in two hold buffers, and keeps +15.5 ps
of setup slack at SS. The read-address registers behind the read enable
keep +23.3 ps (``u_obuf.ram_addr[2]``) and the registers of the output
stage +32.6 ps (``u_obuf.win_tag[5]``). These figures come from a separate
timing session on that layout, with the functional-mode constraints and
wires extracted as in the flow check. The session found the block's worst
setup slack at +13.2 ps, at the watermark input ``wm_row[21]``, as the flow
check did. Sign-off counted the port budgets from the clock of another
register (``u_sbrf.g_entry[9].stored[61]``) and found its worst setup path
in lane 1 (section 8.3).

8.3 Internal paths
------------------

In R16 the worst setup path at SS lies in lane 1, from the unpack register
``g_lane[1].u_lane.u_unpack.lvl_scale[19]``, which holds a scale select,
through the multiply by SCALE[qp mod 6] to
``g_lane[1].u_lane.u_dequant.coef_ac[278]``, the Q stage of section 3.1, at
+17.9 ps. The worst hold path at FF is the scan path from
``u_gate.g_entry[4].entry[46]`` to the SI pin of ``u_fetch.ar_addr[28]``, at
+9.1 ps.

The register-file report (section 3.2) of R26 gave the following figures on
the routed layouts of the three releases, rebuilt from their sources, with
the parasitics of the sign-off extraction. Release 1.2 gave the figures of
release 1.1. Slack is the worst of each group of paths.

=================================== ============== ============== ==============
Figure                              Release 1.1    Release 1.2    Release 2.0
=================================== ============== ============== ==============
Cells in u_sbrf                     5,855          5,855          7,924
Cells in the read ports             7,165          7,165          7,273
Area, u_sbrf + read ports (um2)     1,473.8 +      1,473.8 +      1,653.7 +
                                    860.8          860.8          856.2
SLVT cells, u_sbrf + read ports     28 + 543       28 + 543       5 + 905
Setup at SS, writes                 +77.2 ps       +77.2 ps       +83.7 ps
Setup at SS, reads from entries     +141.7 ps      +141.7 ps      +125.8 ps
Setup at SS, reads from address     +21.5 ps       +21.5 ps       +32.6 ps
Hold at FF, writes                  +11.0 ps       +11.0 ps       +5.2 ps
Hold at FF, reads from entries      +18.6 ps       +18.6 ps       +19.0 ps
Hold at FF, reads from address      +33.9 ps       +33.9 ps       +35.7 ps
=================================== ============== ============== ==============

In release 1.1 the worst read path at SS starts at
``u_disp.delay_slot[48]``, bit 0 of the read address, and runs through the
adds and a 16:1 select to ``wdata_in[28]`` of ``u_obuf.g_ram[1]``. The
worst write path at SS comes from the IDCT output register
``g_lane[0].u_lane.u_idct.out_negative[15]``, and the worst write hold path
at FF is the scan link into ``u_sbrf.write_lane[18]``. In release 2.0 the
worst write hold path at FF is the scan link from entry 3 to entry 8,
which is also the block's worst hold path (run record R25).

9. Four-lane derivative
=======================

The level ``rfd4`` of release 2.0 is the block of release 1.1 with
``LANES`` = 4, for the cores whose worst case (small bi-predicted blocks
and no reference cache) needs one tile per cycle. Its RTL is the frozen RTL
with the lane count changed by a patch on a copy (``rfd4/rtl.patch``), and
nothing else. Ports, clocks, modes, macros, resets, scan, clock gating,
constraints and budgets are those of sections 2 to 8. Its layout takes
the flow of release 1.1 with the following settings of its own, in
``rfd4/``, which the sections below derive.

=================== ============================================ ========
Setting             rfd4                                         Section
=================== ============================================ ========
Outline             264.600 x 132.300 um                         9.2
Lane heads          Parse units of the four lanes in one band    9.3
                    under the tile-buffer macros
Tile macros         Moved to release 1.1's track offsets         9.3
Macro clocks        On free ``core_clk`` leaves only             9.5
ECO setup margin    25 ps in place of 15 ps                      9.5
Core M5 straps      1.8 um pitch in place of 2.7 um              9.6
=================== ============================================ ========

9.1 Size by unit
----------------

The derivative's first synthesis (R19) gave 111,797 cells. The following
table gives the cells and area that entered floorplanning by unit, each
flop counted as its scan twin, beside the frozen three-lane netlist.

========= ============ =========== ============ ===========
Unit      Three lanes  um2         Four lanes   um2
========= ============ =========== ============ ===========
Lanes           52,566     7,794.7       77,236    11,025.6
u_sbrf           5,920     1,479.8        8,038     1,668.1
u_obuf           9,069     1,476.2        8,743     1,436.8
u_fetch          6,643     1,465.8        6,663     1,462.5
u_gate           5,338     1,077.6        5,332     1,079.3
Others           5,638     1,021.3        5,771     1,022.7
Total           85,174    14,315.4      111,783    17,695.0
========= ============ =========== ============ ===========

Each lane holds 19,309 cells, about 10 % more than at three lanes, and the
register file's fourth write port adds 2,118 cells. The count is about
2,000 cells above the plan's 109,100 to 109,800 and at the sign-off
command's capacity on this machine, which R21 measured (section 9.7).

9.2 Outline
-----------

The derivative's RTL is frozen from its start, since only the lane count
changes, so its outline was fixed from its first synthesis before any
layout, by the rule of section 5.1 (R19)::

   A_core = (17,695.0 + 3,464.4) / 0.62 = 34,128.0 um2
   (W - 2.16) x (W/2 - 2.16) >= 34,128.0 um2, W a multiple of 0.54 um
   W      = 490 x 0.54 = 264.600 um, H = 132.300 um
   die    = 35,006.6 um2
   core   = 262.44 x 130.14 um = 34,153.9 um2, 482 rows of 4,860 sites
   utilization = 21,159.4 / 34,153.9 = 61.95 %

264.060 um, the next smaller width, would give 62.20 %. The die is 18.6 %
larger than release 1.1's. The outline stays fixed through closure and
joins the locked limits as a goal on the die area before release 2.0.
``scripts/outline.tcl`` makes this derivation from a synthesized netlist,
and gives 243.000 x 121.500 um for the frozen netlist.

9.3 Floorplan
-------------

The data flow is the U of release 1.1. AXI returns land in the tile buffer
in the north-east, the lanes take their tiles under it and run west to
the register file under the window buffer, and the aligner and output
buffer return north to the window pins. The north band, the pin order and
the column plan of section 5.2 are unchanged, and the wider core gives
each of the three gaps between the columns 21.25 um in place of 14.05 um.
The following table gives the macro row of the layout of record.

============== ==================== ==================== ============ ============
Group          x (um)               y (um)               Pin channel  Back to back
============== ==================== ==================== ============ ============
Window buffer  30.348 to 151.838    97.200 to 125.200    5.84 to      1.79 to
                                                         6.17 um      2.17 um
Tile buffer    172.962 to 220.418   91.536 to 125.136    6.11 and     2.22 um
                                                         5.68 um
============== ==================== ==================== ============ ============

The column plan put two tile macros at other offsets from the M4 and M5
tracks than in release 1.1, and the router could not reach their pins
against the macros' M4 supply bars (R20). Each tile macro is therefore
moved by whole sites to the offset, modulo 0.432 um, that its orientation
had in release 1.1 (``rfd4/macros.tcl``). Macro 2 moved one site east and
macro 3 two sites west, so their channel narrowed to 5.68 um, 1.68 um more
than the floorplan check asks.

Each read bit of the tile buffer drives the tile register of four lanes in
the same cycle (section 3.1). The four lanes' parse units, which hold the
tile registers and the parse loop, are therefore one placement group in a
band under the tile-buffer macros, 12 um wider than the tile row on either
side, 1 um under it and as high as 60 % density needs
(``rfd4/regions.tcl``)::

   height = 2,302 um2 / 0.60 / 71.5 um = 53.7 um
   band   = x 161.0 to 232.4 um, y 36.8 to 90.5 um

The register file keeps its band of section 5.3, now 1,668 um\ :sup:`2` of
cells at x 30.3 to 151.8 um and y 65.7 to 96.2 um. The placer puts the rest
of each lane between the two bands. The farthest tile register lies
71.2 um from its tile-buffer pin in the layout of record, against 143.8 um
for the farthest lane of release 1.1 (R20, ``scripts/tile_reach.tcl``).

9.4 Spare cells
---------------

The spare groups of section 5.5 are placed by the same script from the
first floorplan. On the wider core the pattern placed 60 groups and 13 were
added for reach, 73 in all with 1,095 cells, and the farthest
standard-cell site lies 19.93 um from a full group.

9.5 Paths that grow with the lane count
---------------------------------------

Three paths of section 8 grow with the lane count. The following table
gives their budgets and the figures of the layout of record.

=============================== ============================= ====================
Path                            Budget                        Setup slack at SS
=============================== ============================= ====================
Tile-buffer read to the four    One cycle, with the macro's   +361.8 ps placed
lanes' tile registers           218 ps clock-to-output and    (R20), +236.2 ps
                                its 10 % derate               routed (R23)
Register-file write select of   One cycle                     +83.7 ps (R23)
four ports
Dispatch over four lanes        One cycle                     +176.9 ps (R23)
=============================== ============================= ====================

The routed figures come from ``scripts/lane_paths.tcl`` on the layout of
R23 with the sign-off run's extracted wires. Hold at FF on the same paths
is +151.0, +29.6 and +51.5 ps.

The clock-tree step of release 1.1 hangs each macro's clock pins on the
nearest leaf buffer of the register tree. In ``rfd4`` the nearest leaf of a
tile macro lay behind a request-queue clock gate, and the layout netlist
was not equal to the RTL (R21), so the derivative's step takes only leaves
that reach the ``core_clk`` port through buffers alone.

The hold repair puts delay cells on the port paths of ``win_ready`` and
``axi_arready``. At the repair margin of release 1.1 (15 ps) they left the
top-level trial +2.5 ps and +4.2 ps of setup at the block's own latency
(R22). The ECO of ``rfd4`` repairs to 25 ps and takes delay cells off
late paths where hold has room, and the trial's worst input then keeps
+27.8 ps (``wm_row[8]``) and its worst output +102.0 ps (``axi_arvalid``)
in the layout of R23.

9.6 Power and IR drop
---------------------

At one tile per cycle the lanes, the register file, the aligner and the
window-buffer macros work a third more often than at 0.75, so power was
planned near 245 mW at TT (estimate). Static IR drop is set by the macros
and not by the die's average. The worst point of release 1.1 is a
window-buffer macro (9.78 mV, 1.40 %), and that macro's current was
expected to rise about 1.29 times, which gave an estimate of 1.81 % on VDD
and 1.67 % on VSS there, with about 1.3 mV left under the 2 % limit.

The grid is that of section 6.1 but for the core M5 straps, which are at
1.8 um in place of 2.7 um (``rfd4/pdn.tcl``). At 2.7 um the pin channels of
the wider core held one or two straps of a rail, since a macro's halo cuts
a strap that comes within 1 um of it, and the cells at the top of a channel
with one VDD strap read 2.18 % (R22). At 1.8 um every channel holds at
least two straps of each rail. The supply sites of section 6.2 are placed
on the wider die by the same rule, which gives 21 VDD sites with 570 feed
points and 18 VSS sites with 480. The following table gives the drop of
the layout of R23 against the estimate.

===== ================= ================= =============================
Rail  Estimate          Measured          Worst point
===== ================= ================= =============================
VDD   1.81 %            1.69 %            ``u_obuf.g_ram[6]``, (108.5, 111.1) um
VSS   1.67 %            1.19 %            ``u_obuf.g_ram[8]``, (133.5, 111.1) um
===== ================= ================= =============================

The layout of R23 draws 205.5 mW at TT on the workload run, of which the
14 macros take 131.9 mW, against 188.2 mW and 132.1 mW in release
1.1. Sign-off counts each macro at its Liberty power, which does not follow
the rate at which it is used, so the macros' share did not rise as the
plan's 245 mW assumed. Both figures are estimates for the reasons of
section 6.3. The VDD drop keeps 2.1 mV under the limit for the
chip's own grid between the bumps and the block's M9.

9.7 Throughput and capacity
---------------------------

The testbench's workload run gives 1,000 tiles per 1,000 cycles at four
lanes, against 750 at three. The worst-case test of the Recifo-RFD
Verification Plan, section 3.6, gives 964 to 978 read beats per 1,000
cycles over eight seeds, against 749 to 750 on release 1.1. The Recifo-RFD
Interface Specification, section 2.5, gives what the derivative loses there.

The derivative's 111,797 cells are at the sign-off command's capacity on
this machine. Its first whole sign-off (R21, four cores) completed in
47.8 minutes with a peak of 23.1 GB in its own processes, so memory does
not bound it at four cores.

9.8 Findings of the release layout
----------------------------------

Two findings of the layout of R23, which is the layout of release 2.0,
are kept open and were not changed for the release.

Global routing ended with 108 tracks of overflow on 108 gcell edges, after
five extra rounds that took it down from 20,583 tracks at the first
routes, and the detailed router then routed without a violation. By layer
the overflow is 14 tracks on M2, 24 on M3, 23 on M4, 13 on M5, 29 on M6
and 5 on M7, 66 on the horizontal layers and 42 on the vertical ones. The
congestion report of the global route lists 104 places with those 108
tracks, in two regions and a scatter.

=================== ================================ ====== ============= ======================
Region              Place (um)                       Places Direction     Nets
=================== ================================ ====== ============= ======================
South middle        x 126.5 to 163.6, y 18.8 to 39.9 48, 50 horizontal    unpack logic of lanes
                                                     tracks               0 and 1, buffers
Under the window    x 62.7 to 98.0, y 65.0 to 74.7   39, 41 vertical      output buffer, register
buffer                                               tracks               file, buffers
Elsewhere           single places                    17     16 horizontal mostly output buffer
=================== ================================ ====== ============= ======================

The tightest place is (150.5, 36.5) to (152.8, 38.8) um, at 104 % of what
detailed routing can fill, and 0.1 % of the die is above 100 %. The second
region is the south edge of the register-file band, under window-buffer
macros 2 to 5, where the output buffer's nets cross the band. The
overflow was 55 tracks with the core M5 straps at 2.7 um (R22) and rose to
108 with the straps at 1.8 um (R23).

The routed wire length is 933,218 um, against 698,836 um for release 1.1
and 699,618 um for release 1.2 (release run R18): 33.5 % more than
release 1.1 for 18.6 % more die. The floorplan picture shows the cells
of lane 1 in three separate pieces and those of lane 3 around lane 2. Wire
length is the first place to recover power in a later layout of the
derivative. Run record R27 studies the lanes of this layout: lanes 0 and
1 are cut at the parse unit, which the lane band holds under the tile
buffer, lane 1 again inside its unpack unit and lane 2 between unpack and
dequantize, and lane 3 is whole. The connections between the pieces add
up to 58,615 um, 6.3 % of the wire, which bounds what whole lanes could
save; each lane's writes spread over the whole register-file band
wherever it lies.
