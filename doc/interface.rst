..
   ============================================================================
   interface.rst  Recifo-RFD ports, protocols and registers
   ============================================================================

==================================
Recifo-RFD Interface Specification
==================================

Recifo-RFD takes window requests from the motion-compensation (MC) unit,
holds each one until the source core's watermark covers its rows, fetches
the compressed 16x4 tiles over AXI4 and returns decoded 16x4 windows of
10-bit samples to the MC. This document gives everything that can be seen
at the ports and in the configuration registers. Internal structure is in
the Recifo-RFD Design Specification.

1. Ports
========

All ports except the ring's and ``ring_clk`` itself are synchronous to the
rising edge of ``core_clk``. The ring ports are synchronous to ``ring_clk``.
The scan ports are used only in the shift mode.

1.1 Clocks, resets and test
---------------------------

The following table lists the ports that are placed on the west edge.

============== ===== ===== =================================================
Port           Dir   Width Description
============== ===== ===== =================================================
core_clk       in    1     Core clock, 1.475 GHz (678 ps)
core_rst_n     in    1     Core reset, active low, synchronous to core_clk.
                           Also the AXI port's ARESETn
ring_clk       in    1     Configuration ring clock, 100 MHz, asynchronous
                           to core_clk
ring_rst_n     in    1     Ring reset, active low, synchronous to ring_clk
ring_in_vld    in    1     Ring byte valid
ring_in        in    8     Ring byte
ring_out_vld   out   1     Ring byte valid to the next node
ring_out       out   8     Ring byte to the next node
scan_en        in    1     Scan shift enable. 0 in functional operation
scan_in        in    17    Scan chain inputs. Chains 0 to 15 are core_clk
                           chains, chain 16 is the ring_clk chain
scan_out       out   17    Scan chain outputs
============== ===== ===== =================================================

1.2 MC request
--------------

The request port uses a valid and ready handshake. A request is transferred
at a rising edge of ``core_clk`` where ``req_valid`` and ``req_ready`` are
both 1. The MC must hold every field stable while ``req_valid`` is 1 and
``req_ready`` is 0.

============== ===== ===== =================================================
Port           Dir   Width Description
============== ===== ===== =================================================
req_valid      in    1     Request valid
req_ready      out   1     Request accepted
req_pic        in    4     Reference slot of the source core (0 to 15)
req_gen        in    1     Generation of the reference slot
req_core       in    2     Source core, whose band holds the rows
req_plane      in    2     0 luma (Y), 1 Cb, 2 Cr. 3 is decoded as Cr
req_x          in    11    Left edge of the first window, in 4-sample units
req_y          in    11    First tile row (4 sample rows per tile row)
req_w          in    3     Windows across, minus one (1 to 8 windows)
req_h          in    4     Tile rows, minus one (1 to 16 rows)
req_tag        in    8     Tag returned with every window of the request
============== ===== ===== =================================================

1.3 Window
----------

The window port uses a valid and ready handshake. A window is transferred at
a rising edge where ``win_valid`` and ``win_ready`` are both 1.
``win_data``, ``win_tag``, ``win_last`` and ``win_err`` hold their values
while ``win_valid`` is 0, and while ``win_valid`` is 1 and ``win_ready`` is
0, except from the cycle after the first edge that samples ``core_rst_n``
low until the block is out of reset (section 6.1), when they may change.

============== ===== ===== =================================================
Port           Dir   Width Description
============== ===== ===== =================================================
win_valid      out   1     Window valid
win_ready      in    1     Window accepted
win_data       out   640   Samples. Row r (0 to 3), column c (0 to 15) at
                           bits [10*(16*r+c)+9 : 10*(16*r+c)]
win_tag        out   8     The request's req_tag
win_last       out   1     1 on the last window of the request
win_err        out   1     1 when a tile that the window uses had a read
                           error or a format error (section 4.4)
============== ===== ===== =================================================

1.4 AXI4 read master
--------------------

The block is an AXI4 read master with 256-bit data. Every read is a single
32-byte beat. ``core_rst_n`` is the port's ARESETn, so the fabric stop
resets with the block and no read is outstanding across a reset.

============== ===== ===== =================================================
Port           Dir   Width Description
============== ===== ===== =================================================
axi_arvalid    out   1     Read address valid
axi_arready    in    1     Read address ready
axi_araddr     out   40    Byte address of the tile, a multiple of 32
axi_arid       out   6     Read ID
axi_arlen      out   8     Constant 0 (one beat)
axi_arsize     out   3     Constant 5 (32 bytes)
axi_arburst    out   2     Constant 1 (INCR)
axi_arcache    out   4     Constant 4'b0011 (normal, non-cacheable,
                           bufferable)
axi_arprot     out   3     Constant 0 (unprivileged, secure, data)
axi_rvalid     in    1     Read data valid
axi_rready     out   1     Read data ready. 1 whenever the block is out of
                           reset
axi_rdata      in    256   Read data, byte 0 at bits [7:0]
axi_rid        in    6     Read ID
axi_rresp      in    2     Read response. SLVERR (2) and DECERR (3) mark
                           the tile as bad and set ERROR (section 5.4)
axi_rlast      in    1     Ignored, every read is one beat
============== ===== ===== =================================================

1.5 Watermark broadcast
-----------------------

Each of the four cores (including this one) drives one group of watermark
signals. Core n uses bit n of ``wm_valid`` and ``wm_gen``, bits
[4n+3:4n] of ``wm_pic`` and bits [13n+12:13n] of ``wm_row``. There is no
ready signal.

============== ===== ===== =================================================
Port           Dir   Width Description
============== ===== ===== =================================================
wm_valid       in    4     Core n's group carries a value this cycle
wm_gen         in    4     Generation of the slot
wm_pic         in    16    Reference slot (4 bits per core)
wm_row         in    52    Watermark row (13 bits per core)
============== ===== ===== =================================================

2. Requests and windows
=======================

2.1 Geometry
------------

A request covers W = ``req_w`` + 1 windows across and H = ``req_h`` + 1
tile rows down, in one plane of one reference picture. Each window is 16
samples wide and 4 samples high. Window (r, c), with r from 0 to H-1 and c
from 0 to W-1, covers the sample rows of tile row ``req_y`` + r, and the
16 sample columns starting at column 4 * (``req_x`` + 4c).

A window whose left edge u = ``req_x`` + 4c is a multiple of 4 lies inside
one tile. Otherwise it takes sub-blocks (u mod 4) to 3 of tile u/4 and
sub-blocks 0 to (u mod 4) - 1 of the next tile. For each tile row the block
reads tile columns ``req_x``/4 to (``req_x`` + 4W - 1)/4 (integer division),
which is W tiles for an aligned request and W + 1 otherwise.

The block does not check coordinates against the picture size. The MC
splits requests at band edges and clamps coordinates.

2.2 Order
---------

Windows leave in request order, and in raster order inside a request (rows
top to bottom, columns left to right). ``win_last`` is 1 on window
(H-1, W-1). Read addresses are issued in the same order as the tiles are
listed in section 2.1, request by request. Read returns may arrive in any
order.

2.3 Tile address
----------------

The byte address of tile column t in tile row y of plane p, for source core
k and reference slot s, is computed modulo 2\ :sup:`40` as follows.

::

   addr = BASE[k] * 4096
        + 32 * ((s * PITCH + OFFSET[p] + y * STRIDE[p] + t) mod 2^35)

OFFSET is 0 for luma, CB_OFFSET for plane 1 and CR_OFFSET for planes 2 and 3.
STRIDE is LUMA_STRIDE for luma and CHROMA_STRIDE otherwise. The registers
are listed in section 5.

2.4 Read IDs
------------

At most 64 reads are outstanding. The IDs of outstanding reads are unique,
and an ID is issued again only after the return that used it has been
accepted. Which ID a read gets is otherwise free. A return whose ID is not
outstanding is a fabric error, and its effect is not specified.

2.5 Throughput
--------------

With LANES decompression lanes the block decodes LANES/4 tiles per
``core_clk`` cycle when ``axi_arready`` and ``win_ready`` are held at 1 and
every read returns within the reach of 64 outstanding reads. Releases 1.1
and 1.2 are built with LANES = 3, which gives 0.75 tiles per cycle. The
four-lane derivative ``rfd4`` of release 2.0 decodes one tile, one 256-bit
beat, per cycle. The following table gives the rates measured on each.

======================================== ============ ============
Case                                     LANES = 3    LANES = 4
======================================== ============ ============
Aligned requests, fabric latency 8,      750          1,000
in order (tiles per 1,000 cycles)
Unaligned bi-predicted pairs, latency 2  750          964 to 978
to 40, out of order (beats per 1,000)
======================================== ============ ============

The first row is the testbench's workload run, the second the worst-case
throughput test over seeds 1 to 8 (Recifo-RFD Verification Plan, section
3.6). In the second case the derivative loses about 3 % of its cycles.
The block gives read number s the ID s mod 64 and waits while that ID is
still outstanding (section 2.4), and a probe inside the RTL, which is not
kept in the project, found every lost cycle of seed 1 waiting there.

The reach of the 64 IDs bounds the rate as well. Each ID spends 3 cycles
in the block between the cycle in which the block takes its beat and the
cycle in which the fabric accepts the next address with it, so with a
read latency of L cycles, from the address handshake to the beat's, the
block issues at most 64 / (L + 3) reads per cycle. Four lanes stay busy up
to L = 61 and three lanes up to L = 82, as the worst-case test measured at
fixed latencies (Recifo-RFD Integration Notes, section 7.7).

Apart from these rates the derivative is release 1.1 at its ports. Its
ports, pin order, registers, reset behaviour, latencies and scan chains
follow this document as for release 1.1, and it has no ERROR register
(address 0x0E reads 0). The MC sees fewer cycles with ``req_ready`` low and
fewer gaps in ``win_valid``.

The block buffers up to 64 decoded windows and up to 128 returned tiles.
While ``win_ready`` is held at 0, it therefore keeps issuing reads until 64
windows wait in the window buffer and 128 more tiles wait behind them,
which is 192 reads for aligned requests.

3. Watermark gate
=================

3.1 Table
---------

The block keeps a table of 4 cores by 16 slots. Each entry holds a valid
bit, a generation bit and a 13-bit row. In every cycle and for every core n
with ``wm_valid[n]`` = 1, entry (n, ``wm_pic[n]``) takes ``wm_gen[n]`` and
``wm_row[n]`` and becomes valid. A value is written as received. Rows may
go down, which happens when a slot is reassigned.

A watermark is the first luma row, counted from the top of the picture,
that the source core has not completed in its band. The value 8191 means
that every row of the source core's band is final.

3.2 Release rule
----------------

The last luma row L of a request is 4 * (``req_y`` + ``req_h``) + 3 for
luma and 8 * (``req_y`` + ``req_h``) + 7 for chroma. With the entry
(``req_core``, ``req_pic``) and the deblocking delay D (register DELAY), the
request is released when all of the following hold:

- the entry is valid and its generation equals ``req_gen``,
- the row is 8191, or row >= L + 1 + D, compared without wrapping.

An entry that is not valid, or whose generation differs from ``req_gen``,
counts as zero rows. Requests are released in order. A request that is not
released holds every later request.

3.3 Timing
----------

A broadcast on the pins in cycle n can release a request whose first read
address is on ``axi_araddr`` in cycle n + 4 at the earliest. The testbench
holds the block to this bound: the first read of every request must follow
a cycle, at least 4 cycles earlier and later than the cycle in which the
request was accepted, in which the broadcasts seen on the pins satisfied
the rule. With ``axi_arready`` at 1 and no earlier request left, the first
read address of a request is on ``axi_araddr`` at most 8 cycles after the
broadcast that satisfies it, and at most 10 cycles after its acceptance.

Each source core repeats the values of its 16 slots in rotation whenever it
has no new update, so the table is rebuilt within 16 cycles of a core reset.
This is a requirement on the sources, not on this block.

4. Tile format and decoding
===========================

4.1 Tile
--------

A tile holds 16 x 4 samples of one plane and is coded in exactly 256 bits,
one AXI beat. Bit b of the tile is bit b of ``axi_rdata``. Nibble n is bits
[4n+3:4n]. The tile holds a 4-bit initial quantizer qp0 in nibble 0,
followed by four sub-blocks. Sub-block j (0 to 3) holds columns 4j to 4j+3
of the tile. Bits at or beyond bit 256 read as 0. Unused bits at the end
are written as 0 by the encoder and ignored by the decoder.

4.2 Sub-block
-------------

Sub-block 0 starts at nibble p0 = 1. Sub-block j starts at nibble p(j) and
is laid out as follows, with bit offsets counted from bit 4 * p(j).

============ ========= ====================================================
Bits         Field     Description
============ ========= ====================================================
5:0          LEN       Length in nibbles, header and DC included
9:6          W0        Width of group 0 levels, 0 to 15 bits
13:10        W1        Width of group 1 levels
17:14        W2        Width of group 2 levels
21:18        W3        Width of group 3 levels
23:22        --        Reserved, written as 0, ignored
39:24        DC        DC level, 16-bit two's complement
40 onwards   levels    Group 0: 3 levels of W0 bits. Groups 1 to 3: 4
                       levels of Wg bits each. Packed from the lowest bit up
============ ========= ====================================================

Each level is a two's complement number of its group's width. A width of 0
gives levels of 0 that take no bits. The next sub-block starts at nibble
p(j+1) = p(j) + LEN. The pointer is 7 bits wide and never wraps.

The levels are assigned to coefficient positions in zigzag order. The DC
level is scan position 0, group 0 holds positions 1 to 3 and group g holds
positions 4g to 4g+3. The following table gives the (row, column) of each
scan position inside the 4x4 sub-block.

======== ====== ====== ====== ====== ====== ====== ====== ======
Position 0      1      2      3      4      5      6      7
(r, c)   (0,0)  (0,1)  (1,0)  (2,0)  (1,1)  (0,2)  (0,3)  (1,2)
Position 8      9      10     11     12     13     14     15
(r, c)   (2,1)  (3,0)  (3,1)  (2,2)  (1,3)  (2,3)  (3,2)  (3,3)
======== ====== ====== ====== ====== ====== ====== ====== ======

4.3 Quantizer recursion
-----------------------

Sub-block 0 uses qp0. The quantizer of sub-block j+1 follows from the length
of sub-block j:

=================== ====================
LEN of sub-block j  qp of sub-block j+1
=================== ====================
greater than 16     qp + 1, at most 15
14 to 16            qp
less than 14        qp - 1, at least 0
=================== ====================

4.4 Format errors
-----------------

A tile has a format error when any of its four sub-blocks has LEN < 10 or
p(j) + LEN > 64. Decoding still follows sections 4.2 to 4.6 exactly, so the
samples are deterministic. Every window that uses a tile with a format
error, or a tile whose read returned SLVERR or DECERR, has ``win_err`` = 1.

4.5 Dequantization
------------------

Each level v at a position with quantizer qp gives the coefficient

::

   c = (v * SCALE[qp mod 6]) << (qp / 6),   SCALE = {10, 11, 13, 14, 16, 18}

computed exactly in signed arithmetic (23 bits suffice).

4.6 Inverse transform and clipping
----------------------------------

The 4x4 coefficient block c[r][k] is transformed first along each row and
then along each column with the following 1-D inverse, where >>> is an
arithmetic shift.

::

   e0 = d0 + d2          f0 = e0 + e3
   e1 = d0 - d2          f1 = e1 + e2
   e2 = (d1 >>> 1) - d3  f2 = e1 - e2
   e3 = d1 + (d3 >>> 1)  f3 = e0 - e3

For a row, d0 to d3 are c[r][0] to c[r][3] and f0 to f3 replace them. For a
column the same is applied to the four row results of that column. The
arithmetic is exact (25 bits after the rows, 27 after the columns). Each
sample is then clip((h + 32) >>> 6, 0, 1023).

The reference model holds an encoder that writes this format and a decoder
that the RTL matches bit for bit.

5. Configuration
================

5.1 Registers
-------------

The configuration registers sit in the ring node on ``ring_clk``. The core
uses shadow copies that a commit loads (section 5.3). Every register is 32
bits on the ring. Bits above a register's width read as 0 and are ignored
when written. Every register except ERROR resets to 0 on ``ring_rst_n``.
ERROR is core state, which only a core reset clears (section 5.4).

======= ============== ===== ==============================================
Address Name           Width Description
======= ============== ===== ==============================================
0x00    BASE0          28    Frame store base of core 0, in 4 KiB units
0x01    BASE1          28    Frame store base of core 1
0x02    BASE2          28    Frame store base of core 2
0x03    BASE3          28    Frame store base of core 3
0x04    PITCH          24    Distance between reference slots, in 32-byte
                             units
0x05    CB_OFFSET      24    Offset of the Cb plane, in 32-byte units
0x06    CR_OFFSET      24    Offset of the Cr plane, in 32-byte units
0x07    LUMA_STRIDE    12    Distance between luma tile rows, in 32-byte
                             units
0x08    CHROMA_STRIDE  12    Distance between chroma tile rows, in 32-byte
                             units
0x09    DELAY          8     Deblocking delay in luma rows
0x0E    ERROR          1     Read only, from release 1.2. Bit 0
                             (READ_ERROR): a read has returned SLVERR or
                             DECERR since the last core reset
0x0F    STATUS         2     Read only. Bit 0: a commit handshake is in
                             progress. Bit 1: a further commit is pending.
                             STATUS reads 2 for one ``ring_clk`` cycle
                             when a handshake completes with a commit
                             pending
======= ============== ===== ==============================================

Other addresses read as 0 and ignore writes.

5.2 Ring protocol
-----------------

The ring carries packets of exactly six bytes, one byte in each
``ring_clk`` cycle with ``ring_in_vld`` = 1. Cycles with ``ring_in_vld`` = 0
may fall between the bytes of a packet. The node counts bytes from the
first byte after reset.

====== ===================================================================
Byte   Content
====== ===================================================================
0      Header. Bits 7:6 are the operation, bits 5:0 the hop count
1      Register address
2 to 5 Data, bits 7:0 first and bits 31:24 last
====== ===================================================================

The operations are write (0), read (1), commit (2) and response (3). The
node forwards every byte on ``ring_out`` one ``ring_clk`` cycle after it
arrives, with ``ring_out_vld`` = 1, changed as follows:

- A response is forwarded unchanged.
- Any other operation with a hop count other than 0 is forwarded with the
  hop count reduced by one.
- Any other operation with a hop count of 0 is for this node. The node
  carries it out and forwards the packet as a response with a hop count of
  0. A read returns the register's value in bytes 2 to 5. A write and a
  commit return the data bytes as received.

A write takes effect when its last byte arrives. A read returns the value
of the ring-side register, not the shadow copy in the core.

5.3 Commit
----------

A commit copies all configuration registers into a holding copy on the ring
side, which then stays unchanged until the core has taken it, and starts a
four-phase request and acknowledge handshake with the core through
two-stage synchronizers. On the rising edge of the synchronized request the
core stops accepting requests (``req_ready`` = 0), waits until every
accepted request has had all its read addresses computed, loads its shadow
copies from the holding copy and marks them valid, and then acknowledges.
Requests accepted before the commit therefore use the old values, and
requests accepted after it use the new ones. If the synchronized request
falls before the core has loaded, which only a ring reset can cause, the
core leaves the wait without loading and raises ``req_ready`` again when its
shadow copies are valid.

A commit that arrives while a handshake is in progress is kept pending,
and one pending commit is held at most. When the handshake has completed, a
pending commit copies the registers as they are at that time and starts a
new handshake. Firmware that needs a set of values to be committed as
written waits until STATUS reads 0 before it writes the next set.

The holding copy is not reset by either reset.

5.4 Read errors
---------------

The ERROR register at address 0x0E exists from release 1.2. Release 1.1
reads 0x0E as 0, as it reads any unused address. Bit 0 (READ_ERROR) is 1
when at least one R beat that the block accepted has returned SLVERR or
DECERR since the core last left reset, that is, when ``axi_rresp[1]`` was 1
at an edge where ``axi_rvalid`` and ``axi_rready`` were both 1. Bits 31:1
read 0, and writes to 0x0E are ignored. Only a core reset clears the bit.
Reads, writes, commits and ring resets leave it unchanged, so a commit of
corrected values does not clear it either. STATUS keeps its two bits and
returns to 0 when a commit has completed (section 5.3), whatever ERROR
holds.

The bit is held in the core as a flag on ``core_clk``. The flag is set at
the ``core_clk`` edge that follows the edge at which the error beat is
transferred. The ring node samples it through two ``ring_clk`` flops that
have no reset, and a read of 0x0E returns the second of them. Byte 2 of the
response, which carries bit 0, is loaded into ``ring_out`` at the
``ring_clk`` edge that takes byte 2 of the read, and carries the second
flop's value from before that edge. For a read whose header is taken at a
given edge, byte 2 is loaded two edges later, or later still when cycles
with ``ring_in_vld`` = 0 fall between the bytes.

A change of the flag therefore reaches the ring within a window of
``ring_clk`` edges. The following table gives bit 0 of the response, with
R1 the first rising edge of ``ring_clk`` after the ``core_clk`` edge that
changes the flag, and R2, R3 and R4 the three edges after R1.

================= =============================================
Byte 2 loaded at  Bit 0 of the response
================= =============================================
R1 or R2          The value before the change
R3                The value before or the value after the change
R4 or later       The value after the change
================= =============================================

At R3 either value can appear, because a change that falls inside the first
flop's sampling window at R1 may leave the old value in that flop for one
more edge.

A core reset alone clears the flag at the third ``core_clk`` edge after the
first edge that samples ``core_rst_n`` low. The reset passes three register
stages, so with L that first edge (section 6.1), the fetch unit's copy of
the reset is high after L+2 and the flag is 0 after L+3. This holds for a
low pulse of any length, one edge included. L+3 is the clearing edge, from
which R1 is counted. The block is out of reset at H+3, with H the first edge
that samples ``core_rst_n`` high. H+3 comes after L+3, so the flag is
already 0 when the core leaves reset, and it stays 0 until an error beat is
transferred after that. The first ERROR read after the core reset ends
returns 0 when its byte 2 is loaded at R4 or later, unless an error beat has
set the flag again since the block left reset. Every read whose header is
taken at R2 or later has its byte 2 loaded at R4 or later. A read whose
header is taken in the first ``ring_clk`` cycle after the core leaves reset
can have byte 2 loaded at R3 and may then return 1.

A ring reset alone leaves ERROR unchanged. ERROR is core state, and the ring
reset does not reach the flag. The two ``ring_clk`` flops have no reset and
keep sampling the flag while the node is in reset. The ring reset clears
the ring-side registers, the byte count and the handshake state (section
6.2), but not ERROR, which is the exception to the reset rule of section
5.1. The first read after the ring reset ends, whose header can be taken at
the second edge that samples ``ring_rst_n`` high, returns the same ERROR as
a read just before the reset, unless an error beat has been transferred in
between. When both resets are applied, ERROR follows the core reset.

After power-up without a core reset, the flag and both ``ring_clk`` flops
are unknown, and ERROR may read 1 until a core reset has cleared the flag
and the window that follows the clearing edge has passed. A ring reset
alone does not clear it.

The flag and the two ``ring_clk`` flops are on no scan chain (section 7),
but they are clocked in the shift mode. The shifted contents of the registers that take
the R beat and of the core reset stages can set or clear the flag, so ERROR
is unknown after a scan test until a core reset, as after power-up.

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` is sampled at every rising edge of ``core_clk``. From the
cycle after the first edge that samples it low, ``req_ready``,
``axi_arvalid``, ``axi_rready`` and ``win_valid`` are 0. They stay 0 until
the block is out of reset, which is at the third rising edge after the
first edge that samples ``core_rst_n`` high. This holds for a low pulse of
any length, one edge included. The block then starts with an
empty request queue, no read outstanding, an empty window buffer, a
watermark table with no valid entry, the ERROR flag cleared (section 5.4)
and no valid configuration, so ``req_ready`` stays 0 until a commit
completes. With H the first edge that samples ``core_rst_n`` high (section
5.4), a watermark broadcast sampled at edge H+2 or earlier is lost, and one
sampled at H+3 or later is kept.

A core reset alone leaves the ring side unchanged. Every core reset must be
followed by a commit. A handshake that is still waiting for the core's
acknowledge when the core leaves reset loads the holding copy and serves as
that commit. One that completed before or during the reset loads nothing
after it, even though STATUS then reads 0. A core reset between the core's
acknowledge and the end of the handshake may load the holding copy once
more after the reset, with the same values, or load nothing.

6.2 Ring reset
--------------

``ring_rst_n`` is sampled into a register at every rising edge of
``ring_clk``, and the node is in reset at every edge where that register
holds 0. The pin also gates byte acceptance directly, so a byte that
arrives at the first edge that samples ``ring_rst_n`` low is dropped. From
that edge through the first edge that samples ``ring_rst_n`` high, the node
drops incoming bytes, and ``ring_out_vld`` is 0 from the cycle after the
first edge. The first byte is taken at the second edge that samples
``ring_rst_n`` high. A ring reset
clears the registers, the byte count and the handshake state on the ring
side. It leaves ERROR unchanged (section 5.4).

``ring_rst_n`` resets every node of the ring and the ring master together,
so a packet cut by the reset is dropped and the master starts again with a
header byte. A ring reset alone leaves the core's configuration and traffic
unchanged. A
commit handshake that was in progress either completes with the holding
copy's values or is dropped before the core loads anything. The core never
loads values written after the commit. This holds when ``core_clk`` runs at
least four times as fast as ``ring_clk``.

7. Test
=======

In the shift mode ``scan_en`` is 1 and both clocks run at 200 MHz. The 16
``core_clk`` chains differ in length by at most one flop, and chain 16 holds
the ``ring_clk`` flops alone. Chains invert, because the scan flop drives
the next stage from its inverted output. From release 1.2 the ERROR flag
and its two ``ring_clk`` flops (section 5.4) are on no chain, and a scan
test does not cover them.
