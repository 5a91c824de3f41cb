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
These notes describe release 1.2 and the release 1.1 that it is made on.
Release 1.2 adds the ERROR register (section 2) as a fix in the metal and
via layers alone (section 6.3), and its views were built by the release run
R18 from a clean checkout of commit 516de09, which also rebuilt release
1.1's. The figures of release 1.1 come from its release run R16 (commit
01b4d9a), whose layout R18 rebuilt with equal views. Release 1.1 brought
the spare cells (section 6) and the port buffers at their pins. Release 2.0
is the four-lane derivative ``rfd4``, for cores whose worst case needs one
tile per cycle, and section 7 gives what differs for it from release 1.1.
The notes give what the block expects of the chip around it.

1. Neighbours
=============

1.1 Port budgets
----------------

Each port budget is the share of its clock's period that the outside uses,
counted from the mean clock arrival at the block's registers. The
neighbour's logic, the wires between the two blocks and any skew between
the neighbour's clock and that mean arrival must fit in the share. The
minimum outside delay is 0 at all ports, so the block meets hold for inputs
that change at the mean clock arrival or later. The following table gives
the budgets and the maximum delays that the hand-off SDC of the SS corner
sets for them (R16).

=========== ============== ======== ===== ======= ========= =========
Interface   Ports          Clock    Share Outside Input     Output
                                          (ps)    delay     delay
                                                  (ps)      (ps)
=========== ============== ======== ===== ======= ========= =========
MC request  ``req_*``      core_clk 40 %  271.2   595.426   -53.026
Window      ``win_*``      core_clk 40 %  271.2   595.426   -53.026
AXI         ``axi_*``      core_clk 50 %  339.0   663.226   14.774
Watermarks  ``wm_*``       core_clk 55 %  372.9   697.126   --
Core reset  ``core_rst_n`` core_clk 50 %  339.0   663.226   --
Ring        ``ring_*``     ring_clk 40 %  4,000   4,204.862 3,795.138
Scan, shift bits 0 to 15,  core_clk 40 %  2,000   2,324.226 1,675.774
            ``scan_en``
Scan, shift bit 16         ring_clk 40 %  2,000   2,204.862 1,795.138
=========== ============== ======== ===== ======= ========= =========

The scan rows come from the shift file and the others from the func file,
and the ring row leaves out ``ring_clk`` itself. Both clocks run at 5.0 ns in
the shift mode, where each interface keeps its share of that period. The
functional files give the scan ports the same 40 % of the functional
periods.

The hand-off SDC counts the budgets from the clock pin of one register, the
one nearest the mean clock arrival. An input delay is its budget plus that
register's clock latency at the corner, and an output delay its budget less
it, with the late latency in the maximum delays and the early one in the
minimum delays. The minimum delays are thus the early latency at the inputs
and its negative at the outputs. The following table gives the registers
and their latencies, which the func and shift files of a corner share
(R16).

====== ======== ==================================================== ======= =======
Corner Clock    Register                                             Early   Late
                                                                     (ps)    (ps)
====== ======== ==================================================== ======= =======
SS     core_clk ``g_lane[0].u_lane.u_dequant.coef_ac[100]$_DFF_P_``  277.863 324.226
SS     ring_clk ``u_cfg.u_ring.hold_base[0]$_DFF_P_``                174.188 204.862
FF     core_clk ``u_gate.g_entry[11].entry[12]$_DFF_P_``             159.922 184.920
FF     ring_clk ``u_cfg.u_ring.hold_cb_offset[10]$_DFF_P_``          110.082 127.394
====== ======== ==================================================== ======= =======

1.2 MC unit
-----------

The MC unit abuts the north edge. Its pins face the request pins at the
west end and the window pins east of them (section 5.4). The MC splits
requests at band edges and clamps coordinates, because the block checks
neither. It must hold every request field stable while ``req_valid`` is 1
and ``req_ready`` is 0, and use ``req_gen`` with the same slot generations
that the watermark sources broadcast.

1.3 Throughput
--------------

The block is built with ``LANES`` = 3 and decodes at most 0.75 tiles per
``core_clk`` cycle (Recifo-RFD Interface Specification, section 2.5). The
decoder's worst case needs one tile, one 256-bit beat, per cycle, so at
that load the block delivers three quarters of it. The lanes have no stall
input, and dispatch, which feeds them, is the block's only stall point
(Recifo-RFD Design Specification, section 3.4). When the MC and the fabric
offer more than the lanes take, the surplus backs up as follows.

#. Returned tiles wait in the 128-slot tile buffer, and the block issues no
   read while all slots are taken. ``axi_rready`` stays 1, so the fabric
   sees fewer read addresses and no stalled beat.
#. The fetch tracker's 8-entry tile queue fills, the gate stops expanding
   released requests into tiles, and accepted requests wait in the
   16-entry request queue.
#. ``req_ready`` falls when the request queue is full, and rises again as
   requests leave it. With the head of the queue held, the block accepts 18
   requests, the held one included, before ``req_ready`` falls.

The MC therefore sees the difference only as flow control, through
``req_ready`` and through cycles without ``win_valid``. An aligned request
takes one tile for each window, so its windows leave at up to 0.75 per
cycle. An unaligned request reads W + 1 tiles for each row of W windows,
which lowers its window rate by the factor W/(W + 1). The testbench's
workload run, with aligned requests and no AXI or MC stalls, measured 750
tiles per 1,000 cycles in R16, which is 100 % of ``LANES``/4. The MC can
count on this rate, less the pauses of commits and of requests that wait
for their watermarks.

1.4 Fabric stop
---------------

The fabric stop is an AXI4 read slave with 256-bit data. It faces the AXI
read pins, which stand over the tile-buffer macros, and the AXI address pins
east of them (section 5.4). Its reset must be ``core_rst_n``, which is the
port's ARESETn, so that no read is outstanding across a reset of the core.

The block issues single 32-byte beats with unique IDs, at most 64
outstanding, and accepts each R beat in the cycle it arrives while the block
is out of reset. Returns may come in any order. At 0.75 beats per cycle the
64 outstanding reads keep the lanes busy while the read latency, from the
cycle in which the fabric accepts an address to the one in which the block
takes its beat, is at most 82 cycles, which is 55.6 ns at 1.475 GHz
(section 7.7). Up to release 1.2 this section gave 85 cycles, the ratio
64 / 0.75, which leaves out the 3 cycles that each ID spends in the block.
Longer latencies reduce the throughput in proportion.

``axi_araddr[4:0]``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``axi_arcache`` and ``axi_arprot`` are constant, and ``axi_rlast`` and
``axi_rresp[0]`` are not read. These 27 ports are not timed, and the models
carry no arcs for them.

1.5 Watermark sources
---------------------

Each of the four cores, this one included, drives one group of ``wm_``
signals. The inputs are registered at the pins. A source must follow three
rules.

- It reports, for each of its 16 reference slots, the first luma row of its
  band that is not yet final, or 8191 once the whole band is final.
- It changes the slot's generation bit when the slot is given to a new
  picture.
- It repeats the values of its 16 slots in rotation whenever it has no new
  update.

The third rule rebuilds the block's table after a core reset, which empties
it. A source that stops broadcasting after its last update would otherwise
hold all requests to that picture after a reset.

1.6 Configuration ring
----------------------

The block is one node of the configuration ring. It takes bytes on
``ring_in`` and passes them on ``ring_out`` one ``ring_clk`` cycle later.
A packet reaches this node when its hop count equals the number of nodes
between the point where firmware injects packets and this node, so the
firmware must know the node's position on the ring.

``ring_clk`` is asynchronous to ``core_clk`` and arrives on its own pin,
even where the chip derives it from the core's clock. Its frequency must be
at most a quarter of that of ``core_clk`` whenever a commit or a ring reset
can occur. At 100 MHz against 1.475 GHz the ratio is 14.75.

2. Resets and configuration
===========================

Both resets are synchronous and active low, and each needs its clock
running. The following table gives their effect at the ports, with L the
first rising edge of the reset's clock that samples the pin low and H the
first that samples it high (Recifo-RFD Interface Specification, sections
6.1 and 6.2).

============ =============================== ==============================
Item         ``core_rst_n``                  ``ring_rst_n``
============ =============================== ==============================
From L       ``req_ready``, ``axi_arvalid``, Bytes dropped from L on.
             ``axi_rready``, ``win_valid`` 0 ``ring_out_vld`` 0 from the
             from the next cycle             next cycle
Out of reset Third rising edge after H       First byte taken at the second
                                             edge that samples the pin high
Cleared      Request queue, reads, window    Ring-side registers, byte
             buffer, watermark table and     count, handshake state
             ERROR. Configuration marked
             invalid
Unchanged    Ring side                       Core configuration and
                                             traffic, ERROR
============ =============================== ==============================

A ``core_rst_n`` pulse of any length, one edge included, resets the whole
block, because the four outputs in the table stay masked until the
three-stage reset pipeline has reached every unit. With H the first edge
that samples ``core_rst_n`` high, a watermark broadcast sampled at edge H+2
or earlier is lost, and one sampled at H+3 or later is kept.

After every core reset, ``req_ready`` stays 0 until a commit has completed,
so the reset sequence of the core must include a commit. A handshake that is
still waiting for the core's acknowledge when the core leaves reset loads
the holding copy and serves as that commit, so a commit sent while the core
is in reset completes after the reset. A handshake that completed before or
during the reset loads nothing after it, even though STATUS then reads 0,
and another commit must follow. A core reset between the core's acknowledge
and the end of the handshake may load the holding copy once more after the
reset, with the same values, or load nothing.

``ring_rst_n`` must reset the ring master together with every node, so that
a packet cut by the reset is dropped and the master starts again with a
header byte. A ring reset alone leaves the core running with its loaded
configuration. A commit handshake that was in progress either completes
with the holding copy's values or is dropped before the core loads
anything, and the core does not load values written after the commit, as
long as ``core_clk`` runs at least four times as fast as ``ring_clk``. The
ring-side registers must be written again before the next commit. The
holding copy is not reset by either reset. The following sequence brings the
block up from power-on.

#. Start ``core_clk`` and ``ring_clk`` with both resets asserted.
#. Release ``ring_rst_n`` and write the configuration registers over the
   ring.
#. Release ``core_rst_n`` together with the fabric stop.
#. Send a commit and wait until STATUS reads 0.

The block then raises ``req_ready`` by itself. A commit during traffic
completes only after every accepted request has had its read addresses
computed, which includes waiting for its watermark. A commit is therefore
best sent between pictures.

From release 1.2 the node also holds the read-only register ERROR at
address 0x0E, whose bit 0 is 1 once a read has returned SLVERR or DECERR
since the last core reset (Recifo-RFD Interface Specification, section
5.4). Release 1.1 reads the address as 0. Firmware reads ERROR after
configuring and committing, and again after traffic. A 1 means that the
fabric refused at least one read, which points to a wrong BASE or PITCH or
to a frame store that is not mapped. A commit of corrected values does not
clear ERROR, and only a core reset does. After a core reset, firmware must
read ERROR only once the window of the Interface Specification, section
5.4, has passed, which holds for a read whose header the node takes at the
second ``ring_clk`` edge after the core is out of reset or later. In the
power-on sequence above the core reset clears ERROR while the registers are
written, so a 1 read after step 4 comes from the traffic. A ring reset
leaves ERROR unchanged. After power-up without a core reset, and after a
scan test, ERROR is unknown until a core reset.

3. Test
=======

In the shift mode ``scan_en`` is 1 and both clocks run at 200 MHz (5.0 ns).
All flops are scan flops, and no chain mixes clocks. The following table
gives the 17 chains of R16 as the scan shift simulation measured them,
17,760 flops in all. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

================================ ======== ======= ===== ============
Chains                           Clock    Port    Flops Pattern out
                                          bits
================================ ======== ======= ===== ============
0, 2, 5, 8, 10, 13               core_clk 0 to 15 1,079 Complemented
1, 3, 4, 6, 7, 9, 11, 12, 14, 15 core_clk 0 to 15 1,080 True
16                               ring_clk 16      486   True
================================ ======== ======= ===== ============

The scan flop has only an inverted output and drives the next stage from
it, so each stage inverts the shifted bit and the pattern generator must
model the inversion. A pattern shifted through a chain of odd length leaves
it complemented (Recifo-RFD Design Specification, section 4.4). The scan
ports are added with the chains and are tied off in the RTL.

The shift files ``recifo_rfd_shift_SS.sdc`` and ``recifo_rfd_shift_FF.sdc``
give both clocks 5.0 ns, hold ``scan_en`` at 1 and bound the paths between
the clocks to 5.0 ns. They give chains 0 to 15 and ``scan_en`` the budgets
of ``core_clk`` and chain 16 those of ``ring_clk`` (section 1.1). With the
constant on the scan flops' SE pins (section 5.3), the budget of
``scan_en`` applies to its paths to the clock gates. The layout bounded the
paths from ``scan_en`` to one shift period, so ``scan_en`` may change only
while both clocks run at the shift period. No hand-off file times its
change at the scan flops, because both modes hold it constant there.

4. Power
========

4.1 Supply sites
----------------

The block's grid ends in a mesh of M8 and M9 straps. The M9 straps are
2.0 um wide, run north to south from y = 1.071 to 120.429 um, and are the
``VDD`` and ``VSS`` pins of the abstract. Each rail has 40 of them at a
pitch of 6.0 um, centred at x = 6.08 to 240.08 um for VDD and x = 3.08 to
237.08 um for VSS (R16). Positions are given from the block's origin at its
south-west corner.

The chip's bumps feed the block at supply sites on M9, 40 um apart in x and
in y on each rail. The sites of the two rails interleave on a 20 um grid,
VDD where both indices are even and VSS where both are odd, and the array is
centred on the die (Recifo-RFD Design Specification, section 6.2). With
16 um pads the rule gives 18 sites on each rail at the following centres.

::

   VDD at x = 11.5 + 40i, y = 10.75 + 40j   (i = 0 to 5, j = 0 to 2)
   VSS at x = 31.5 + 40i, y = 30.75 + 40j

A pad covers three straps of its rail at 12 sites and two at 6, and feeds
each along its whole 16 um. Sign-off therefore fed each rail at 480 points
on 16 of its 40 straps. The chip's grid must deliver both rails at these
sites on M9.

4.2 Power and IR drop
---------------------

Power and static IR drop are taken at TT (0.70 V), in the func mode, with
the activity of the testbench's workload run (4,477.9 ns). The following
table gives the sign-off figures of R16.

=============== =============================================
Figure          R16
=============== =============================================
Total power     188.2 mW
Standard cells  56.1 mW (sequential 25.6, combinational 21.0,
                clock 9.5 mW)
SRAM macros, 14 132.1 mW
Leakage         2.0 mW, of which 1.8 mW in the macros
IR drop, VDD    9.78 mV, 1.40 %, at ``u_obuf.g_ram[3]``
IR drop, VSS    9.03 mV, 1.29 %, at ``u_obuf.g_ram[5]``
=============== =============================================

The power and the drop are estimates. The kit's fakeregfile macros are
abstract models with no characterized power, so sign-off counts each macro
at its Liberty power at the workload's activity, 8.1 to 8.2 mW (113.9 mW
for the 14), plus the figure that the requirements give for IR analysis,
1.8 mW for each fakeregfile_128x64 and 1.1 mW for each fakeregfile_64x64
(18.2 mW). The activity comes from a simulation without cell delays, so
glitch power is left out.

The drop was analysed with ideal supplies at the 480 feed points of each
rail, and current density was not checked. Of a budget of 2 % per rail,
14.0 mV at 0.70 V, the block takes 1.40 % of VDD and 1.29 % of VSS. The
drop of the chip's grid between the bumps and the block's M9 adds to these,
so it must stay within 0.60 % (4.22 mV) on VDD and 0.71 % (4.97 mV) on VSS.

5. Hand-off views
=================

5.1 Views
---------

``make views`` writes the views from the final layout into ``build/views``.
The following table lists them for release 1.1, built by the release run
R16. SS is the kit's corner at 0.63 V and 100 C, and FF the one at 0.77 V
and 0 C.

=============== ============================ ====== ============
View            File                         Corner Kept in
=============== ============================ ====== ============
Abstract LEF    ``recifo_rfd.lef``           any    ``handoff/``
Timing model    ``recifo_rfd_SS.lib``        SS     ``handoff/``
Timing model    ``recifo_rfd_FF.lib``        FF     ``handoff/``
SDC, func mode  ``recifo_rfd_func_SS.sdc``,  SS, FF ``handoff/``
                ``recifo_rfd_func_FF.sdc``
SDC, shift mode ``recifo_rfd_shift_SS.sdc``, SS, FF ``handoff/``
                ``recifo_rfd_shift_FF.sdc``
Pin-order file  ``pin_order.cfg``            any    ``flow/``
GDS             ``recifo_rfd.gds``           any    built only
Netlist         ``recifo_rfd.v``             any    built only
SPEF            ``recifo_rfd_SS.spef``,      SS, FF built only
                ``recifo_rfd_FF.spef``
=============== ============================ ====== ============

Release 1.2 has views of its own, which ``make eco-views`` writes from the
database of the metal fix into ``build/eco/views`` and which are kept in
``handoff/eco/`` with the same file names. The abstract and the pin-order
file equal release 1.1's, because the fix keeps the pins and adds no
obstruction. The two timing models and the four SDCs differ. The
following table gives what moved in the models by more than 0.5 ps.

=========================================== =============== ===============
Arc                                         SS              FF
=========================================== =============== ===============
``ring_clk`` minimum period                 +85.9 ps        +37.2 ps
                                            (1,114.2 ps)
``ring_in[*]`` setup                        up to +66.2 ps  up to +34.9 ps
``ring_in_vld``, ``ring_rst_n`` setup       +23.2 ps        +11.7 ps
``ring_out[*]``, ``ring_out_vld``           up to +5.7 ps   up to +2.9 ps,
clock to output                                             +16.7 ps at one
                                                            table point of
                                                            ``ring_out[4]``
``ring_clk`` minimum pulse width            up to +3.3 ps   --
``scan_in[16]`` setup and hold              up to +4.9 ps   up to +2.0 ps
``axi_rvalid``, ``axi_rid[3]``,             up to +2.6 ps   up to +1.7 ps
``req_plane[*]`` setup and hold
=========================================== =============== ===============

The ring inputs now reach ``ring_out[0]`` through the AO22 that joins the
read term, 23 um from the register, and the ``core_clk`` and ``ring_clk``
leaves that clock the new flops carry more load, so the registers on them
are clocked a little later. Every budget of the ring is 4 ns, so the ring
arcs keep a wide margin. The SDCs' ``ring_clk`` reference register arrives
0.1 ps later at SS and the ``core_clk`` one 0.01 ps later at FF, and the
port budgets move by as much.

The views are built in the following order.

#. OpenROAD extracts the SPEF from the final DEF with the kit's extraction
   rules (``scripts/views_spef.tcl``), the extraction that the flow check
   and sign-off use. The FF file is a copy of the SS one, since sign-off
   also uses one set of parasitics at all corners. The layout tool's own
   extraction is not used, because on the layout of R11 it gave 11 % more
   wire capacitance and 4 ps less setup slack at SS.
#. The layout tool reads the final database, the kit's Liberty of one
   corner, the SRAM models, the functional constraints without port
   drivers and that SPEF, and writes the timing model of the corner
   (``scripts/views.tcl``). One session writes one corner, because a
   session with several corners mixes their clock-to-output times.
#. OpenROAD writes the abstract from the final DEF by the rule of section
   5.5 (``scripts/abstract_lef.py``). Up to release 1.0 the SS session of
   the layout tool wrote it, with every layer obstructed over the whole die.
#. The GDS and the netlist are copied from the final layout. The GDS holds
   the kit's standard-cell layouts. The kit has no layout of the
   fakeregfile macros, so their 14 instances refer to empty cells, and the
   chip's merge must provide them.
#. ``scripts/pin_order.tcl`` writes the pin-order file from the RTL port
   list.
#. ``scripts/handoff_sdc.tcl`` writes the SDC of each mode and corner from
   the constraints of that mode, timed on the netlist and SPEF as the flow
   check times them. Each file is self-contained and holds its port delays
   as plain numbers (section 1.1). Its header names the commit of the
   constraints and the sha256 of the netlist and of the SPEF, the latter
   without its ``*DATE`` line.

The models rest on the kit's NLDM Liberty at SS and FF and on the Liberty
of the fakeregfile SRAMs. The SRAM models carry a typical view only, so
their delays get twice the derate of the cells (0.90 early and 1.10 late,
against 0.95 and 1.05), and every figure on a path through a macro is an
estimate. At the ports this applies to ``win_ready`` alone, whose paths
reach the macros' read enables.

The committed views are generated files, and each names its generator in
its first lines. Sign-off's rebuilt check compares each of them, and the
pin-order file, with the file that ``make views`` has just written from the
final layout, since ``make signoff`` builds the views first. The check was
added after R11, whose sign-off reports it as not applicable. The GDS, the
netlist and the SPEF are not committed and are handed over from
``build/views`` of the release run.

5.2 Checks of the views
-----------------------

``make views-check`` holds the views against the block and the layout in
three steps, and passed on the views of R16. The first step
(``scripts/check_liberty.tcl``) times each model as a top reads it and the
flat netlist with its SPEF, both with the functional constraints, and
compares setup, hold and clock-to-output at 38 ports, 152 figures at each
corner. A model figure may be 2.0 ps more optimistic and 20.0 ps more
pessimistic than the block's. The following table gives its results.

========================= =========================== ===========================
Item                      SS, R16                     FF, R16
========================= =========================== ===========================
Operating point           0.63 V, 100 C               0.77 V, 0 C
Ports                     1,168 in model and netlist, 1,168 in model and netlist,
                          1,140 timed in both         1,140 timed in both
Clock-to-output           within 0.86 ps              within 0.58 ps
Most optimistic figure    0.20 ps                     0.15 ps
Pessimistic beyond 2.0 ps 7 figures, at most 17.53 ps 6 figures, at most 8.99 ps
========================= =========================== ===========================

The pessimistic figures are setup and hold at ``ring_in``, hold at
``axi_arready`` and, at SS, hold at ``win_ready``. The largest is the hold
of ``ring_in[0]`` at SS, -103.32 ps in the model against -120.85 ps in the
block. The check attributes them to the layout tool's timer, which wrote
the models and whose delay calculation differs from OpenSTA's on some cells.
A pessimistic figure costs the top margin and hides nothing, so the check
allows up to the setup uncertainty.

The second step holds the abstract against the final layout in two
scripts. ``scripts/check_abstract.tcl`` reads the abstract with the kit's
technology LEF, without warnings, and holds it against the final DEF and
the pin-order file: a CLASS BLOCK macro of 243.000 x 121.500 um, equal to
the die, 1,170 pins, each DEF pin shape inside a pin shape of the
abstract, and the 1,168 signal pins on their edges in the file's order.
``scripts/check_abstract_access.py`` then holds the pins' access and the
obstructions' cover to the rule of section 5.5, with the following items.

=============== =============================================================
Item            Requirement
=============== =============================================================
pin_shapes      Each pin of the layout is in the abstract, its shape inside
                the abstract's, and each shape of the abstract's pin is the
                pin's own metal in the layout.
clearance       No obstruction overlaps a pin shape of its layer or comes
                closer than the spacing of section 5.5.
edge_access     Each signal pin has a free path to a die edge on its layer,
                as wide as the pin, with that spacing kept free on each side.
supply_access   No obstruction of a layer above a supply pin covers it.
full_layers     Each routing layer without a pin is obstructed over the die.
metal_covered   Each shape of the layout on M1 to M9, of every net and of
                every cell and macro, lies under an obstruction or a pin of
                its layer.
rule_width      Where the obstructions carry a rule width, each shape of the
                layer wider than that lies at least its wide-metal spacing
                from the die edge and from every pin.
=============== =============================================================

``make abstract-check-negative`` shows that the access check fails where it
must. On the abstract of release 1.0 it fails clearance and edge_access
alone, and on a copy of the current abstract with seeded faults (the
obstructions of M5 and M6 taken out and the Pad layer obstructed,
``scripts/abstract_faults.py``) it fails full_layers, metal_covered and
supply_access alone. The results of both checks on the abstract of
release 1.1 and of release 1.0 are in section 5.6.

The third step times the hand-off netlist, SPEF and SDC in a fresh OpenSTA
session with the kit's Liberty alone, and compares the worst slack with
that of the flow check, within 1 ps. All names in the SDC matched, and no
endpoint was unconstrained. The following table gives the slacks (R16).

===== ====== ===== ============ =========== ==========
Mode  Corner Check Hand-off     Flow check  Difference
===== ====== ===== ============ =========== ==========
func  SS     setup +13.19 ps    +13.2 ps    -0.01 ps
shift SS     setup +1,565.51 ps +1,565.5 ps +0.01 ps
func  FF     hold  +9.12 ps     +9.1 ps     +0.02 ps
shift FF     hold  +9.12 ps     +9.1 ps     +0.02 ps
===== ====== ===== ============ =========== ==========

5.3 Timing with the views
-------------------------

The block's internal paths are covered by its sign-off. A timing run of the
chip uses either the model of the corner in place of the block, or the
netlist with its SPEF for flat timing. The following notes apply.

- Read a kit Liberty file before the models and the SDC, because the first
  file read sets the units. The SDC's times are in ps and its loads in fF,
  while the SRAM models are in ns and pF.
- The views were built with the first file in sort order of each cell group
  and threshold voltage at the corner. The kit ships two SIMPLE_RVT_FF
  files, and the views use the first,
  ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``.
- The models' clock-to-output arcs carry no OCV derate, while their setup
  and hold arcs include it. A top that derates the model like one of its
  own cells (1.05 late, 0.95 early) therefore matches flat timing. A top
  that does not is optimistic by about 5 % of the clock-to-output, for
  setup and for hold. A timing session on the SS model of R16 gave a late
  clock-to-output at ``req_ready`` of 574.7 ps with the derate and 547.3 ps
  without it, and an early one of 466.4 ps and 491.0 ps.
- Each clock-to-output arc is written twice, the early times in the group
  with an ``sdf_cond`` and the late times in the other. OpenSTA, with which
  the models were checked, takes the larger for setup and the smaller for
  hold.
- The models hold no clock uncertainty. The block was closed with 20 ps
  for setup and 8 ps for hold, and the top adds its own.
- Flat timing must read the fakeregfile models and give them the doubled
  derate of section 5.1, as the SDC does.
- The SDC files are per mode and corner, because the port delays hold that
  corner's clock latency. A file must be used only with the kit's Liberty
  and the model of its corner.
- The SDCs drive each input with a BUFx4_ASAP7_75t_R, with no slew at its
  input, and load each output with 4 fF, as the block was closed. The models
  were written without these drivers, so the top's cells drive them.
- The shift files hold ``scan_en`` at 1 on the port. OpenSTA passes no
  rising clock edge through a clock gate whose SE pin is constant, so the
  registers behind the gates are then untimed. A timer that does the same
  must put the constant on the SE pins of the scan flops (cells
  ``SDFH*``) instead of the port, as the block's checks do.

5.4 Placement and pins
----------------------

The abstract is a CLASS BLOCK macro of 243.000 x 121.500 um with its origin
at the south-west corner (R16). Its obstructions follow the rule of section
5.5. The top cannot route over the block, and connects to it only at the
signal pins on its edges, along their own layer, and at the supply pins,
from above. North pins are M5 shapes of 0.024 x 0.240 um and west pins M4
shapes of 0.240 x 0.024 um in the DEF, each on a routing track of its
layer. In the abstract, a signal pin also holds the metal of its own net on
its layer that joins it. Counted from the block's edge, 544 of the 1,111
north pins end within 0.3 um, 294 within 1 um and 273 deeper, at most
15.431 um; 46 of the 57 west pins end within 0.3 um, 4 within 1 um and 7
deeper, at most 8.993 um (abstract of release 1.1, R16). A top's wire may
join a pin anywhere on its shapes.

``flow/pin_order.cfg`` lists the 1,168 signal pins by edge and group, the
north pins from west to east and the west pins from north to south. The
bits of each bus ascend in that direction. The MC unit must match the
request and window groups, and the fabric stop the AXI read and AXI address
groups. The following table gives the groups as placed in R16, with the pin
centres of the abstract.

===== =========== ==== ===== ====================== ==============
Edge  Group       Pins Layer Span (um)              Pitch (um)
===== =========== ==== ===== ====================== ==============
North Request     48   M5    x = 2.076 to 8.844     0.144
North Window      652  M5    x = 23.052 to 144.636  0.144 or 0.192
North AXI read    267  M5    x = 158.700 to 206.124 0.144 or 0.192
North AXI address 68   M5    x = 220.188 to 229.836 0.144
North Watermarks  76   M5    x = 229.980 to 240.780 0.144
West  Ring        20   M4    y = 75.852 to 66.732   0.48
West  Core reset  1    M4    y = 62.748             --
West  Core clock  1    M4    y = 60.732             --
West  Scan        35   M4    y = 58.764 to 42.444   0.48
===== =========== ==== ===== ====================== ==============

Inside each north group the ports follow the tables of the Recifo-RFD
Interface Specification, section 1, with valid and ready first. The
request group runs ``req_valid``, ``req_ready``, ``req_pic``, ``req_gen``,
``req_core``, ``req_plane``, ``req_x``, ``req_y``, ``req_w``, ``req_h`` and
``req_tag``. The AXI read group runs ``axi_rvalid``, ``axi_rready``,
``axi_rdata``, ``axi_rid``, ``axi_rresp`` and ``axi_rlast``. From north to
south the west edge holds ``ring_clk``, ``ring_rst_n``, ``ring_in_vld``,
``ring_in``, ``ring_out_vld`` and ``ring_out``, then ``core_rst_n``,
``core_clk``, ``scan_en``, ``scan_in`` and ``scan_out``.

5.5 Abstract rule
-----------------

``scripts/abstract_lef.py`` writes the abstract from the final DEF by the
following rule, and stops where the layout does not allow it.

#. A routing layer that holds no pin, M1 to M3 and M6 to M8, is
   obstructed over the whole die, as are the threshold-voltage layers.
#. A signal pin is its DEF shape together with the metal of its own net on
   its layer that touches that shape, directly or through other such metal.
   It must touch a die edge, from which a top's router reaches it on its
   own layer.
#. A supply pin is its DEF shape, an M9 strap. Its channel runs along M9,
   north to south, over the strap's width from one die edge to the other.
   A top reaches it from above, or along that channel.
#. The keep-out of a pin is its shapes, and a supply pin's channel, grown
   by the spacing that the layer's spacing table gives for the pin's width
   at the longest parallel run: 0.024 um for the signal pins on M4 and M5,
   1.000 um for the 2.0 um straps on M9. A layer that holds pins, M4, M5
   and M9, is obstructed over the die less the keep-outs. No shape of
   another net may lie in a keep-out.
#. The obstructions of M4 and M5 carry the layer's minimum width, 0.024 um,
   as their rule width (DESIGNRULEWIDTH), so that a router keeps the
   minimum spacing from them and not the wide-metal spacing of 0.072 um
   that a shape as large as the die would call for. This is true of the
   block: each shape of M4 and M5 wider than the minimum lies at least its
   wide-metal spacing from the die edge and from every pin. Without the
   rule width, the router of the trial of section 5.6 reported 2,336
   spacing violations between the pins and the obstructions beside them.
#. Nothing above M9 is obstructed.

Every shape of the block's metal thus lies under an obstruction or a pin of
its layer, and what the keep-outs leave open is free of the block's metal.
On M9 the keep-outs of the 80 straps join, and only strips of 1.08 um at
the west edge and 0.92 um at the east edge of the die stay obstructed.

5.6 Top-level trial
-------------------

``make top-trial`` builds a small top from the committed views alone (the
abstract, the SS timing model and the pin-order file) and the kit, and
checks it. It is a check of the views, not a sign-off item, and CI runs it.

- Floorplan (``scripts/top_trial.tcl``, run by the layout tool): a die of
  291.0 x 169.5 um, 24 um larger than the block on each side, so that the
  block's tracks fall on the top's. The block is a fixed macro at
  (24, 24) um. Each of the 1,168 signal pins gets a top port on the die edge
  that faces the pin's edge in the pin-order file, on the pin's layer and
  track, with the pin's width and depth.
- Power: the grid generator builds M8 and M9 straps of each rail, 2.0 um
  wide at a pitch of 6.0 um, and Pad straps, 2.0 um wide, across the whole
  die. It cuts the M8 and M9 straps around the block. A macro grid with a
  connection alone joins the Pad straps to the block's M9 pins by V9 vias,
  and the top grid joins them to the top's M9 straps beyond the block. The
  grid generator cut a top M9 strap laid on the block's M9 pins 2 um short
  of the pin, even where both were of one net, so the top cannot join the
  block on M9 alone.
- Routing: global and detailed routing on M2 to M7 by the flow's router.
- Checks: the grid analysis's connectivity check for each rail, and
  ``scripts/check_top_trial.py``, which reads the routed DEF: a port for
  each signal pin, an empty violation report from the router, each block pin
  and its port in one connected piece of the net's routing, no routing
  shape overlapping an obstruction of the block (the router does not flag a
  wire that reaches a pin inside an obstruction), each rail's wiring and all
  80 block supply pin shapes in one piece, and no supply wire overlapping an
  obstruction or a pin of the other rail.
- Timing (``scripts/top_trial_timing.tcl``): OpenROAD extracts the top's
  wires with the kit's rules and times the top with the SS model under
  ``constraints/top/top_trial.sdc``. That SDC sets the port budgets of
  section 1.1 at the top's ports, counted from the latency of the block's
  mean clock arrival at SS, with the uncertainties of the block and the
  derate on the top's wires.

The following table gives the results of the release run R16 on the
abstract of release 1.1. The release 1.0 column keeps the results that run
R13 measured on the abstract of release 1.0.

=================== ================================ ===============================
Item                Release 1.1 abstract (R16)       Release 1.0 abstract (R13)
=================== ================================ ===============================
Abstract check      7 of 7 items pass                clearance fails at all 1,248
(access)                                             pin shapes, edge_access at all
                                                     1,168 signal pins
Router violations   0                                0
Pins joined         1,168 of 1,168                   1,168 of 1,168
Wires in an         none                             1,168, one at each pin: the
obstruction                                          router's wire enters the
                                                     obstruction to reach the pin
Rails               VDD and VSS each one piece with  VDD and VSS each one piece
                    its 40 block pin shapes
Supply wires in an  none                             800 M9 landings of V9 vias lie
obstruction                                          in the M9 obstruction
Timing              all 24 figures positive          not run
=================== ================================ ===============================

On the abstract of release 1.0 the router reported no violation and joined
every pin, but only because it reaches a pin through an obstruction that
covers it, and the grid's vias land on M9 inside the obstruction. A router
that honours the obstructions finds no access to any pin there.

The following table gives the worst block-boundary slack of each interface
at SS, with the abstract, SS model and SS hand-off SDC of release 1.1 (R16
views, trial of R22). The top's neighbours are clocked at the latency that
the block's SS hand-off SDC gives (section 1.1). Up to R18 the trial held
the latency of release 1.0's layout, 8.7 ps (early) and 12.8 ps (late)
after release 1.1's, which took 12.8 ps off every input's setup figure. At the inputs
it is the slack of the paths from the top's ports to the block's pins,
against the model's setup and hold; at the outputs, of the paths from the
block's pins to the top's ports. 28 pins have no path in the model: 25 AXI
address outputs that the block ties (``axi_araddr[4:0]``, ``axi_arburst``,
``axi_arcache``, ``axi_arlen``, ``axi_arprot`` and ``axi_arsize``), the
unused inputs ``axi_rlast`` and ``axi_rresp[0]``, and ``scan_en``, which the
functional mode holds at 0.

============ ====== ============ ============ ======================================
Interface    Side   Setup (ps)   Hold (ps)    Worst pins
============ ====== ============ ============ ======================================
Request      in     +90.8        +51.0        ``req_x[8]``, ``req_y[2]``
Request      out    +152.8       +214.0       ``req_ready``
Window       in     +15.7        +68.2        ``win_ready``
Window       out    +125.6       +105.0       ``win_valid``, ``win_data[369]``
AXI          in     +21.3        +57.6        ``axi_rdata[172]``, ``axi_rdata[86]``
AXI          out    +113.9       +138.2       ``axi_rready``, ``axi_araddr[18]``
Watermarks   in     +13.4        +83.7        ``wm_row[21]``, ``wm_row[18]``
Core reset   in     +59.4        +74.8        ``core_rst_n``
Ring         in     +4,999.0     +83.1        ``ring_in_vld``, ``ring_rst_n``
Ring         out    +5,550.7     +263.0       ``ring_out[2]``, ``ring_out_vld``
Scan         in     +72.0        +83.4        ``scan_in[2]``, ``scan_in[11]``
Scan         out    +216.1       +90.6        ``scan_out[0]``, ``scan_out[3]``
============ ====== ============ ============ ======================================

The ports sit 24 um from the pins, so these slacks hold the budgets with a
short top wire. A neighbour's own wire to the block is part of its share.
The watermark and window inputs keep the least, 13.4 ps and 15.7 ps at
SS (``wm_row[21]`` and ``win_ready``), for the watermark sources' and the
MC unit's wires beyond the trial's.

6. Spare cells
==============

6.1 Groups
----------

From release 1.1 the base layers hold 69 groups of spare cells, so that a
late functional fault can be fixed by a change of the metal and via layers
alone. Each group holds 15 LVT cells in two abutted rows about 3.4 um wide:
two DFFHQNx1 flops, an XOR2x1, an AO22x1 (the kit has no multiplexer, so an
AO22 and an inverter make a 2:1 selection), an AOI22x1, an OAI22x1, two
NAND2x1, two NOR2x1, two INVx2, a BUFx2, a TIELOx1 and a TIEHIx1. The
Recifo-RFD Design Specification, section 5.5, derives the group and its
spacing.

The groups lie on a checkerboard of 18 um squares, with further groups in
the macro pin channels, in the port strip north of the macros and beside
them, so that every standard-cell site lies within 20 um, along x and y, of
the middle of a group. A spare is named ``spare_NN_ROLE``, where NN is the
group and ROLE one of ``dff0``, ``dff1``, ``xor0``, ``ao0``, ``aoi0``,
``oai0``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1``,
``buf0``, ``tielo`` and ``tiehi``. The group's tie nets are ``spare_NN_lo``
and ``spare_NN_hi``. Every input is on one of them (the NOR and OAI inputs
on the high one), every other output is open, and the flops' clock pins are
tied low, so the spares load no clock net and are on no scan chain. They
are fixed and dont_touch, and ``make floorplan-check`` checks all of this
on the placed and the final layout (``scripts/check_spares.py``).

6.2 Metal fix
-------------

A fix starts from the final database of the release and keeps its base
layers. The following steps wire up a spare.

#. Make the new RTL and find the cells of the changed logic in the
   database. Choose the nearest group with the cells that the fix needs.
#. Clear dont_touch on the spares to be used and on the group's tie nets,
   since a connection to a dont_touch net is refused.
#. Move each input of a used spare from its tie net to the fix's net, and
   join its output to the load. Inputs that the fix leaves unused stay on
   the tie net.
#. For a new register bit, join a spare flop's D and QN to the fix's nets,
   and move its clock pin from the tie net to the leaf net of the clock
   tree that clocks the unit's neighbouring flops, so that its clock
   arrives with theirs. The bit is not on a scan chain, and a
   scan test does not cover it.
#. Reroute the touched nets only, with the cells and fill left in place:
   incremental global routing, the wires of the touched nets taken up,
   then detailed routing.
#. Sign off the fix with its own configuration and a [frozen] table that
   keeps the base layers against release 1.1's final layout, with the
   equivalence checks against the new RTL.

The spare check then reports the used spares as connected, which is the
intended change; each unused group still meets every other item.

6.3 Release 1.2
---------------

Release 1.2 adds the ERROR register (section 2) with the steps above, on
the base layers of release 1.1. It uses 22 spares of three groups near the
fetch unit's landing registers and the ring node: eight cells of group 33
(the flag's flop and its two gates, and five gates of the read term),
eleven of group 26 (both synchronizer stages with their inverters, and
seven gates of the read term) and three NAND2 and NOR2 gates of group 19.
The Recifo-RFD Design Specification, section 5.6, lists each spare with its
function and nets. The flag's flop is clocked from the ``core_clk`` leaf of
``land`` and the synchronizer from the ``ring_clk`` leaf of ``ring_out[0]``.
These three flops are on no scan chain.

The following table gives the spares left after the fix. The other 66
groups are unchanged, and each still holds all 15 cells.

========== ========================================================= =====
Group      Cells left besides the tie cells                          Count
========== ========================================================= =====
33         DFFHQNx1, XOR2x1, two INVx2, BUFx2                        5
26         XOR2x1, BUFx2                                             2
19         two DFFHQNx1, XOR2x1, AO22x1, AOI22x1, OAI22x1, NAND2x1,  10
           two INVx2, BUFx2
Other 66   every cell                                                858
========== ========================================================= =====

With these groups used, the farthest standard-cell site lies 36 um from a
full group, beside group 26, against 19.84 um before. A second fix near the
ring node would take the cells left in groups 19 and 33 first.

7. Release 2.0: the four-lane derivative
========================================

7.1 Releases and views
----------------------

Release 2.0 is the level ``rfd4``: the block of release 1.1 built with
``LANES`` = 4, for cores whose worst case needs one tile per cycle
(Recifo-RFD Design Specification, section 9). Its RTL is the frozen RTL
with the lane count changed and nothing else, so it has release 1.1's
ports, protocols, registers, resets, clocks, modes and scan ports. It
does not have release 1.2's ERROR register, and address 0x0E reads 0 as in
release 1.1 (section 2). The following table gives which views belong to
which release.

======= ======= ============================ ================== ================
Release Level   Views kept in                Pin-order file     Layout
======= ======= ============================ ================== ================
1.1     rfd     ``handoff/``                 ``flow/``          243.0 x 121.5 um
1.2     rfd_eco ``handoff/eco/``             ``flow/``          release 1.1's
                                                                base layers
2.0     rfd4    ``handoff/rfd4/``            ``flow/``          264.6 x 132.3 um
======= ======= ============================ ================== ================

Each folder holds the abstract ``recifo_rfd.lef``, the timing models
``recifo_rfd_SS.lib`` and ``recifo_rfd_FF.lib`` and the four SDCs
``recifo_rfd_{func,shift}_{SS,FF}.sdc``, written as in section 5.1 and
with the same file names. ``make rfd4-views`` writes release 2.0's views
from its final layout into ``build/rfd4/views``, together with its GDS,
netlist and SPEF, which are built only and handed over from the release
run. The pin-order file written from the derivative's RTL equals
``flow/pin_order.cfg``, which its layout was placed with, so the three
releases share it. Sign-off's rebuilt check compares each committed view
of release 2.0, and the pin-order file, with the one just built; in the
release run R25, from a clean checkout of the release commit, each of the
eight was equal.

All three releases are the cell ``recifo_rfd``. A chip that holds one
release in some cores and another in the others must give one of them
another cell name in every view at its merge.

The views of release 2.0 come from the layout of R23, the first SIGNOFF
PASS of ``rfd4``. The following sections give what differs from release
1.1 for the chip around the block. Where they are silent, sections 1 to 6
hold for release 2.0 as well.

7.2 Outline and pins
--------------------

The abstract is a CLASS BLOCK macro of 264.600 x 132.300 um with its
origin at the south-west corner, against 243.000 x 121.500 um for releases
1.1 and 1.2. Its obstructions follow the rule of section 5.5. The ports,
their edges, layers, groups and order are those of release 1.1, and the
pin-order file is the same file. The positions differ, because the
placer spread the groups along the longer edges. The following table gives
the groups with the pin centres of the abstract of release 2.0 (R23).

===== =========== ==== ===== ====================== ==============
Edge  Group       Pins Layer Span (um)              Pitch (um)
===== =========== ==== ===== ====================== ==============
North Request     48   M5    x = 2.076 to 8.844     0.144
North Window      652  M5    x = 30.252 to 151.836  0.144 or 0.192
North AXI read    267  M5    x = 173.100 to 220.524 0.144 or 0.192
North AXI address 68   M5    x = 241.788 to 251.436 0.144
North Watermarks  76   M5    x = 251.580 to 262.380 0.144
West  Ring        20   M4    y = 81.276 to 72.156   0.48
West  Core reset  1    M4    y = 68.172             --
West  Core clock  1    M4    y = 66.156             --
West  Scan        35   M4    y = 64.140 to 47.820   0.48
===== =========== ==== ===== ====================== ==============

Against release 1.1, the window group moved 7.2 um east, the AXI read
group 14.4 um, the AXI address and watermark groups 21.6 um, and the west
groups 5.4 um north. The request group did not move. The pins' shapes
are those of section 5.4: counted from the block's edge, 595 of the 1,111
north pins end within 0.3 um, 331 within 1 um and 185 deeper, at most
12.503 um; 50 of the 57 west pins end within 0.3 um, 3 within 1 um and 4
deeper, at most 4.529 um.

7.3 Clocks and port budgets
---------------------------

The port budgets of section 1.1 are unchanged as shares of the period. The
clock tree of release 2.0 is larger, so its registers are clocked later,
and its hand-off SDCs count the budgets from later latencies. The following
table gives the reference registers and their latencies (R23 views).

====== ======== ===================================================== ======= ======= ==========
Corner Clock    Register                                              Early   Late    Late, 1.1
                                                                      (ps)    (ps)    (ps)
====== ======== ===================================================== ======= ======= ==========
SS     core_clk ``g_lane[1].u_lane.u_idct.half_data[116]$_DFF_P_``    296.421 345.579 324.226
SS     ring_clk ``u_cfg.u_ring.chroma_stride[2]$_DFFE_PP_``           213.499 247.177 204.862
FF     core_clk ``u_gate.g_entry[3].entry[38]$_DFF_P_``               186.475 215.142 184.920
FF     ring_clk ``u_cfg.u_ring.base[0]$_DFFE_PP_``                    129.482 148.321 127.394
====== ======== ===================================================== ======= ======= ==========

The neighbours' registers that face the block (the MC unit, the fabric
stop and the watermark sources) must be clocked at this mean arrival, as
in section 1.1: 21.4 ps later at SS and 30.2 ps later at FF than for
release 1.1 on ``core_clk``, and 42.3 ps and 20.9 ps later on
``ring_clk``. A chip whose tree was balanced to release 1.1 and that does
not move its neighbours' clocks gives the block's inputs that much more
setup margin and its outputs that much less, and the reverse for hold. The following table gives the delays of
the SS hand-off SDCs of release 2.0.

=========== ========== ========= ========= ========== ==========
Interface   Clock      Share     Input     Output     Input
                                 delay     delay      delay, 1.1
                                 (ps)      (ps)       (ps)
=========== ========== ========= ========= ========== ==========
Request,    core_clk   40 %      616.779   -74.379    595.426
window
AXI, core   core_clk   50 %      684.579   -6.579     663.226
reset
Watermarks  core_clk   55 %      718.479   --         697.126
Ring        ring_clk   40 %      4,247.177 3,752.823  4,204.862
Scan, bits  core_clk   40 % of   2,345.579 1,654.421  2,324.226
0 to 15                5.0 ns
Scan, bit   ring_clk   40 % of   2,247.177 1,752.823  2,204.862
16                     5.0 ns
=========== ========== ========= ========= ========== ==========

The minimum delays are the early latency at the inputs and its negative at
the outputs, as in section 1.1.

7.4 Test
--------

In the shift mode the block behaves as in section 3, with 17 chains of
20,182 flops in all, as the scan shift simulation measured them on the
layout of R23.

============== ======== ======= ===== ============
Chains         Clock    Port    Flops Pattern out
                        bits
============== ======== ======= ===== ============
0 to 15        core_clk 0 to 15 1,231 Complemented
16             ring_clk 16      486   True
============== ======== ======= ===== ============

Every ``core_clk`` chain has odd length, so each leaves a pattern
complemented. The pattern generator must take the lengths of this table
and not those of release 1.1, whose chains hold 1,079 or 1,080 flops.

7.5 Power
---------

The block's grid ends in the M8 and M9 mesh of section 4.1. Its M9
straps, 2.0 um wide at a pitch of 6.0 um, run from y = 1.071 to
131.229 um, 43 of VDD centred at x = 6.08 to 258.08 um and 44 of VSS at
x = 3.08 to 261.08 um. The supply sites follow the rule of section 4.1,
centred on the wider die, which gives 21 VDD and 18 VSS sites::

   VDD at x = 12.3 + 40i, y = 16.15 + 40j   (i = 0 to 6, j = 0 to 2)
   VSS at x = 32.3 + 40i, y = 36.15 + 40j   (i = 0 to 5, j = 0 to 2)

Sign-off fed VDD at 570 points on 19 straps and VSS at 480 points on 16
straps. The following table gives the sign-off figures at TT (0.70 V) in
the func mode with the workload run's activity, as in section 4.2.

=============== ============================================ =================
Figure          Release 2.0 (R23)                            Release 1.1 (R16)
=============== ============================================ =================
Total power     205.5 mW                                     188.2 mW
Standard cells  73.6 mW (sequential 31.2, combinational      56.1 mW
                31.2, clock 11.1 mW)
SRAM macros, 14 131.9 mW                                     132.1 mW
Leakage         2.1 mW, of which 1.8 mW in the macros        2.0 mW
IR drop, VDD    11.85 mV, 1.69 %, at ``u_obuf.g_ram[6]``     9.78 mV, 1.40 %
IR drop, VSS    8.30 mV, 1.19 %, at ``u_obuf.g_ram[8]``      9.03 mV, 1.29 %
=============== ============================================ =================

The figures are estimates for the reasons of section 4.2: the macros are
counted at their Liberty power plus the requirements' figure for IR
analysis, and the activity comes from a simulation without cell delays.
The macros' share falls from 70 % to 64 %. Of the 2 % budget of each
rail, the chip's grid between the bumps and the block's M9 may take
0.31 % (2.15 mV) on VDD and 0.81 % (5.70 mV) on VSS, against 0.60 % and
0.71 % for release 1.1. The VDD headroom is the thinner: a chip grid
designed for release 1.1's 4.22 mV does not fit release 2.0.

7.6 Spare cells
---------------

Release 2.0 has 73 spare groups of the kind of section 6.1, 1,095 cells,
named as there. The pattern of section 6.1 placed 60 groups on the wider
core and 13 more were added for reach, and every standard-cell site lies
within 19.93 um of the middle of a full group (R23). No spare is used. A
metal fix follows section 6.2 on release 2.0's final database, with its
own [frozen] table against that layout.

7.7 Throughput
--------------

Release 2.0 decodes at most one tile per ``core_clk`` cycle (Recifo-RFD
Interface Specification, section 2.5), and the MC sees the backpressure of
section 1.3 only when the fabric or the window interface is slower. The
testbench's workload run measured 1,000 tiles per 1,000 cycles. The
worst-case throughput test, with unaligned bi-predicted pairs and fabric
latencies drawn from 2 to 40 cycles with returns in any order, measured
970 read beats per 1,000 cycles on seed 1 and 964 to 978 over seeds 1 to
8 (Recifo-RFD Verification Plan, section 3.6). The loss comes from the
IDs, which the block issues in rotation and holds back while the next one
is still outstanding.

The block has 64 IDs, and each spends 3 cycles in the block between the
cycle in which the block takes its beat and the cycle in which the fabric
accepts the next address with that ID. With a fixed latency L, counted
from the cycle in which the fabric accepts an address to the one in which
the block takes its beat, the block therefore issues at most 64 / (L + 3)
reads per cycle. ``make throughput-latency`` runs the worst-case test with
every read returned after a fixed latency, and gave the following figures
in beats per 1,000 cycles.

============= =========== ===========
Latency L     Release 2.0 Release 1.1
(cycles)
============= =========== ===========
21            1,000       750
41            1,000       750
59            1,000       750
61            1,000       750
62            984         750
63            969         750
65            941         750
71            865         750
81            762         752
82            753         753
83            744         744
86            719         719
101           616         616
============= =========== ===========

The test's fabric model presents a beat in the cycle after its latency
has run, so L is the model's setting plus one.

Four lanes stay busy while the fabric's latency is at most 61 cycles,
41.4 ns at 1.475 GHz, and three lanes while it is at most 82 cycles,
55.6 ns. Beyond it both fall as 64 / (L + 3). The fabric team must keep
the read latency of a core with release 2.0 under 41.4 ns, or accept the
loss of the formula. Section 1.4 gave 85 cycles for three lanes from the
ratio 64 / 0.75 alone, which leaves out the 3 cycles in the block.

7.8 Checks of the views
-----------------------

The checks of section 5.2 and the top-level trial of section 5.6 run on
release 2.0's views as on release 1.1's (``make rfd4-views-check``,
``make rfd4-abstract-check-negative`` and ``make rfd4-top-trial``), and
passed on the views of R23. The following table gives the model check.
The pessimistic figures are setup and hold at ``axi_arready``, setup at
``ring_in[0]`` and ``ring_in[7]`` and, at SS, hold at ``win_ready``.

========================= =========================== ===========================
Item                      SS, R23                     FF, R23
========================= =========================== ===========================
Ports                     1,168 in model and netlist, 1,168 in model and netlist,
                          1,140 timed in both         1,140 timed in both
Clock-to-output           within 0.84 ps              within 0.68 ps
Most optimistic figure    0.23 ps                     0.15 ps
Pessimistic beyond 2.0 ps 7 figures, at most 7.49 ps  6 figures, at most 4.68 ps
========================= =========================== ===========================

The abstract check passed all its items on the abstract of release 2.0:
264.600 x 132.300 um, 1,170 pins, the 1,168 signal pins on their edges in
the order of ``flow/pin_order.cfg``, and the 7 items of the access check.
The negative test fails the check on a copy of the committed abstract that
is obstructed like release 1.0's, on clearance and edge_access alone, and
on a copy with the seeded faults of section 5.2, on full_layers,
metal_covered and supply_access alone. Release 1.0's own abstract is of
the smaller die and cannot be held against this layout. The hand-off
netlist, SPEF and SDC, timed afresh, gave the following slacks.

===== ====== ===== ============ =========== ==========
Mode  Corner Check Hand-off     Flow check  Difference
===== ====== ===== ============ =========== ==========
func  SS     setup +26.69 ps    +26.7 ps    -0.01 ps
shift SS     setup +1,233.49 ps +1,233.5 ps -0.01 ps
func  FF     hold  +5.24 ps     +5.2 ps     +0.04 ps
shift FF     hold  +5.24 ps     +5.2 ps     +0.04 ps
===== ====== ===== ============ =========== ==========

As for release 1.1, these sessions hold ``scan_en`` at 1 on the scan
flops' SE pins and sign-off holds it on the port, so their shift setup
differs from sign-off's +1,967.0 ps, and their functional setup from
sign-off's +22.1 ps; sign-off is the figure of record. All names in the
SDCs matched, and no endpoint was unconstrained.

The top-level trial of section 5.6 built a die of 312.6 x 180.3 um around
the committed abstract of release 2.0 with its SS model and SS hand-off
SDC, and passed every item: 1,168 of 1,168 signal pins joined to their
ports, no router violation, no routing shape in an obstruction, each rail
one piece with its block pin shapes (43 of VDD, 44 of VSS), and no
interface figure below zero. The neighbours are clocked at the latency of
the SS hand-off SDC of release 2.0 (section 7.3). The following table gives
the worst slack of each interface at SS.

============ ====== ============ ============ ======================================
Interface    Side   Setup (ps)   Hold (ps)    Worst pins
============ ====== ============ ============ ======================================
Request      in     +57.0        +49.5        ``req_h[0]``, ``req_tag[7]``
Request      out    +123.0       +244.7       ``req_ready``
Window       in     +51.0        +64.1        ``win_ready``
Window       out    +140.3       +128.9       ``win_valid``, ``win_data[443]``
AXI          in     +29.3        +62.7        ``axi_rdata[165]``, ``axi_arready``
AXI          out    +102.0       +157.7       ``axi_arvalid``, ``axi_araddr[6]``
Watermarks   in     +27.8        +64.4        ``wm_row[8]``, ``wm_row[24]``
Core reset   in     +70.6        +60.1        ``core_rst_n``
Ring         in     +5,023.9     +86.2        ``ring_rst_n``
Ring         out    +5,568.9     +150.0       ``ring_out[4]``, ``ring_out_vld``
Scan         in     +65.7        +45.9        ``scan_in[1]``, ``scan_in[5]``
Scan         out    +224.5       +125.9       ``scan_out[1]``, ``scan_out[16]``
============ ====== ============ ============ ======================================

The worst input keeps +27.8 ps at ``wm_row[8]`` and the worst output
+102.0 ps at ``axi_arvalid``, against +13.4 ps and +113.9 ps for release
1.1. The same 28 pins as in section 5.6 have no path in the model.

.. image:: images/rfd4_top_trial.png
   :width: 600
   :alt: Top-level trial around the abstract of release 2.0: the block, its pins and the top's grid
