..
   ============================================================================
   verification.rst  Recifo-RFD verification plan
   ============================================================================

============================
Recifo-RFD Verification Plan
============================

Recifo-RFD is verified against the Recifo-RFD Interface Specification by a
self-checking top-level testbench, ``rfd_tb``, that predicts the read
addresses and windows from a reference model. The testbench is written
from the specifications, independently of the RTL. Two Murphi models check
the fetch ordering and the decompression pipeline before their RTL is
written. Sign-off then checks the testbench on the RTL and the netlists,
with coverage and mutants, and project scripts check the targets
that sign-off does not measure. Each result below names the command or
the run in ``runs/`` that gave it. The model results of section 2 are from
``make model`` on commit 239a509.

1. Reference model
==================

The reference model is written in SystemVerilog, before the RTL. It holds
the following parts.

- A tile encoder that writes the format of the Interface Specification,
  section 4, from 16x4 sample blocks, for stimulus. It can also write tiles
  with format errors.
- A decoder that follows the Interface Specification, sections 4.2 to 4.6,
  bit for bit, bad tiles included.
- The release rule and the request expansion of the Interface
  Specification, sections 3.2 and 2.1.
- The tile address of the Interface Specification, section 2.3.

2. Protocol models
==================

The fetch tracker's ordering and the dispatch, lane, register-file and
aligner pipeline are model-checked in Murphi before their RTL is written,
each at the smallest size at which requests collide. The models are run by
``make model``, outside CI, with C compiled at -O2 and -mcx16. Idle fields
are left undefined to keep the state count down, and a model that runs past
five minutes is cut down, with what it leaves out recorded here. What the
models find, and what had to be decided to write them, goes into the
Recifo-RFD Design Specification, and each counterexample becomes a
testbench test. The following table gives the two models.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Scope
     - Checks
   * - AXI messages
     - AR issue with IDs and slots, R returns in any order, RRESP errors
       and a core reset that is also the port's ARESETn. A message that a
       state does not expect is an error.
     - Ownership: one read per ID and one tile per slot. Data: a return
       lands in its slot with its error flag. Order: release to
       dispatch in sequence order. Deadlock: each issued read is returned
       and released.
   * - Pipeline
     - Dispatch, lanes, register file, aligner and output buffer, cycle by
       cycle, with the entry map, the credit counter and lane occupancy.
       The only stall is the one at dispatch, and ``win_ready`` is free.
     - Ownership: no entry overwritten before it is read, and credits equal
       to free buffer space. Data: each window reads the entries of its tiles.
       Order: windows leave in sequence. Deadlock: no credit or slot is
       lost.

Both models pass, and nine seeded faults are each caught. The fetch model
has 1,032 states at four slots and three IDs. The pipeline model has 5.25
million states at four lanes and four credits and took 156 s. It leaves out liveness (a credit-conservation invariant stands in),
the window buffer's macro latency, ``win_err`` and reset. It showed that the
register file has no slack when dispatch pops every cycle, so the aligner
must read exactly one cycle after the last register-file write of its tile.
The spare cycle of the lane pipeline may therefore only be spent before the
register-file write, with the aligner moved by the same cycle, which is
what the RTL does. The Recifo-RFD Reference Models document lists the cases that
became tests.
3. Testbench
============

3.1 Structure
-------------

The testbench contains the following parts around the block.

- An AXI memory with random latency, returns in any order, and SLVERR and
  DECERR injection. It checks that IDs are unique among at most 64
  outstanding reads, that the constant AR fields hold, and that addresses
  follow the model's order.
- An MC with random requests and a random ``win_ready``, which holds each
  request stable until it is accepted and compares each window with the
  model.
- A watermark driver for the four cores that follows the rotation rule of
  the Interface Specification, section 3.3, changes generations and sends
  8191 at the end of a band.
- A ring driver that writes and reads registers, sends commits and polls
  STATUS.

The testbench has at most twelve runs, which take under 40 seconds together,
and a watchdog. A run passes when its last line is BENCH PASS. It builds and
runs both in the simulator and in Verilator, which sign-off uses. It
overrides no parameter, so ``LANES`` comes from the RTL package.

3.2 Runs
--------

Each reset is tested alone, in mid-traffic, with an access in the first
cycle after it ends. One tile in twenty, in every run, is flat at 0, 1023,
512 or another value, and the memory checks that the reference decoder
returns the source value in every sample. The following table gives the
runs. The runs of release 1.1 all pass and take about 6 s together in
Verilator (``make bench``). The run record of release 1.2 gives the results
of ``read_error``.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - Stimulus and checks
     - Review cases
   * - ``basic``
     - Random requests, latencies and ``win_ready``, register read-back,
       and reads issued as the head tile lands (section 3.4).
     - DR-10
   * - ``stalls`` (two seeds)
     - Long ``win_ready`` and ``axi_arready`` stalls, and a phase that fills
       the window buffer with ``win_ready`` held at 0 and requires 192
       reads to return.
     - DR-1
   * - ``errors``
     - SLVERR and DECERR returns, malformed tiles, and a lone short LEN at
       every start nibble that can hold a sub-block. Each window that uses
       such a tile has ``win_err`` = 1.
     - None
   * - ``gate``
     - Watermarks from 0 to the delay, the last rows of a band, slot reuse
       with a stale value standing, each of the 64 slots held below its
       request's need, and the release bounds of the Interface
       Specification, section 3.3.
     - DR-2, DR-3, DR-4
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic with reads outstanding, resets of
       one to seven cycles, a request in the first cycle after reset,
       ``req_ready`` held at 0 until a commit, a commit while the core
       is in reset followed by ring writes, and core resets around a
       commit (section 3.3).
     - DR-5, DR-6, DR-7, DR-12, DR-13, DR-15
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic and during a commit, with a ring
       byte in the first cycle the node takes bytes again. Traffic continues
       unchanged.
     - DR-7, DR-14, DR-16
   * - ``config``
     - Register widths and unused addresses, packets for other nodes,
       commits in mid-traffic, and pending and merged commits.
     - DR-11
   * - ``mixed`` (two seeds)
     - All of the above at lower rates in one run, resets included.
     - None
   * - ``workload``
     - Aligned requests with no AXI or MC stalls. Prints
       ``FIGURE tiles_per_kcycle N`` over 3,000 cycles after a 500-cycle
       warm-up and ``FIGURE lanes N``, and gives the activity for power.
       It measured 750 tiles per 1,000 cycles with three lanes.
     - None
   * - ``read_error``
     - SLVERR and DECERR returns, clean traffic, a commit after an error,
       and a core reset and a ring reset alone in mid-traffic, with ERROR
       read over the ring (section 3.5).
     - DR-18, DR-20

The throughput goal is ``LANES``/4 tiles per cycle within 5 %, that is
``tiles_per_kcycle`` x 0.4 / ``LANES`` of at least 95, which is 713 tiles
per 1,000 cycles at three lanes.

3.3 Core resets around a commit
-------------------------------

The ``core_reset`` run (run list entry ``+test=core_reset +seed=5``) ends
with core resets placed against the commit handshake of the Interface
Specification, sections 5.3 and 6.1. Each commit writes new BASE values
first, so that every address shows which set the block has loaded.

- Six resets meet a block with no handshake in progress, three of them
  right after one has completed. With a request on the pins, ``req_ready``
  must stay 0 for 400 cycles and STATUS must read 0. A later commit must
  then open the port, and the request must use that commit.
- A commit is held across a reset 60 times. The release is moved one core
  cycle at a time over four ring cycles from the commit's last byte, so
  that the request is first sampled at each of the core's first edges out
  of reset, or arrives after them. The block must load the held set with
  no further commit, STATUS must return to 0, and every request after the
  reset must use that set.

The port checker also requires ``req_ready`` to be 0 up to and including
the sixth edge after the first edge that samples ``core_rst_n`` high, in
every run. A commit that is already waiting passes the two synchronizer
stages at edges 3 and 4, is loaded at edge 5 at the earliest and reaches
the ``req_ready`` flop at edge 6 (Recifo-RFD Design Specification, sections
2.2 and 4.2). This check was seen to fail once on a copy of the RTL in which
the valid flag of the shadow copies is not reset: ``+test=core_reset
+seed=5`` stopped at the fourth edge after its first core reset. The run
prints the edges at which ``req_ready`` first rose after the held commits,
9 to 34 on the RTL in Verilator.

3.4 Read issued as the head tile lands
--------------------------------------

The ``basic`` run (run list entry ``+test=basic +seed=1``) ends with pairs
of one-window requests on a complete slot, with fixed read latencies of 2
and 11 cycles, returns in order and nothing stalling. The second request of
a pair follows the first after a gap of 0 to 23 cycles, and the pair is
drained before the next one. At one gap for each latency, the second
request's first read is issued in the cycle in which the first tile lands.
Dispatch reads the first tile in the next cycle, while the second tile's
record is still being written into its slot, so the fetch tracker must pass
that record to the head from its write port and not from the slot array
(the fetch slots are described in the Recifo-RFD Design Specification,
section 2.4). The scoreboard checks the second request's window with its
tag, ``win_last`` and ``win_err`` as it checks every window.

At the pins this case shows as a read address that rises two cycles after
the first tile's R beat was accepted. The run counts such pairs and fails
when there is none. It found two in ``signoff run signoff/rfd.toml --only
lock,design,bench,coverage --out build/cover_test/run3``, and a copy of the
RTL that prints the case found the same two. Both the window check and the
count were seen to fail once. On a copy of the RTL whose head record always
comes from the slot array, ``+test=basic +seed=1`` stopped at request 261
with tag f6 instead of 05. With the gaps cut to 0 to 4, the run stopped
because no pair reached the case.

3.5 Read errors
---------------

The ``read_error`` run (run list entry ``+test=read_error``) checks the
ERROR register that release 1.2 adds (Interface Specification, section
5.4). It holds the following cases.

- An SLVERR return and, after a core reset, a DECERR return. Each must set
  ERROR.
- Clean traffic, in which the AXI memory drives random values on
  ``axi_rresp`` while ``axi_rvalid`` is 0 and returns OKAY on every beat.
  ERROR must stay 0.
- A commit of corrected values after an error. STATUS must return to 0
  while ERROR stays 1.
- A core reset alone in mid-traffic after an error, with a read of 0x0E
  whose header is taken in the first ``ring_clk`` cycle after the core
  leaves reset. The run sweeps 28 such resets, 1 to 16 cycles long, with
  12 to 33 reads outstanding and the release moved across the ring cycle,
  and every fourth read is issued one or two ``ring_clk`` edges earlier,
  so that reads before, inside and after the window all occur. It prints
  how many of each it checked and fails if one kind is missing.
- A ring reset alone in mid-traffic after an error, with a read of 0x0E
  whose header is taken in the first ``ring_clk`` cycle in which the node
  takes bytes again.
- Reads of the unused addresses other than 0x0E, which must still read 0.

The checks use port activity alone. The testbench counts the rising edges
of both clocks as it drives and samples the pins, and takes the edge that
loaded byte 2 of a response to be the ``ring_clk`` edge after which the
third byte of the response is on ``ring_out`` with ``ring_out_vld`` = 1.
For a core reset, L is the first ``core_clk`` edge that samples
``core_rst_n`` low, L+3 is the clearing edge and R1 is the first
``ring_clk`` edge after L+3. The core leaves reset at H+3, with H the first
``core_clk`` edge that samples ``core_rst_n`` high, and the read's header is
taken at the first ``ring_clk`` edge after H+3, so its byte 2 is loaded at
R3 at the earliest. It must return 1 when byte 2 was loaded at R1 or R2,
may return either value when it was loaded at R3 and must return 0 when it
was loaded at R4 or later. The memory returns
OKAY from the reset until that read. For a set, the changing edge is the
``core_clk`` edge after the one at which ``axi_rvalid``, ``axi_rready`` and
``axi_rresp[1]`` are all 1, and ERROR is read with byte 2 loaded at the
fourth ``ring_clk`` edge after that edge or later. For a ring reset, the read's header is taken at the second
``ring_clk`` edge that samples ``ring_rst_n`` high, the first edge at which
the node takes bytes again (Interface Specification, section 6.2), and the
read must return 1, the value that ERROR had before the reset.

The ERROR flag and its two synchronizer flops start unknown in the netlist
runs from random start states and from all ones, so the run reads ERROR
only after its first core reset and the window that follows it. The
``config`` run still reads 0x0E among the unused addresses. In release 1.2
the ERROR check judges that read, and every other read of 0x0E in every
run, byte by byte.

The new cases were also run on the RTL of release 1.1 and on its final
netlist (``make eco-cases-on-1.1``). Release 1.1 reads 0x0E as 0, so every
case that expects ERROR at 1 must fail there. Both runs ended with BENCH
FAIL and 19 failures (run record R17).

3.6 Four-lane derivative
------------------------

The derivative ``rfd4`` is judged by the testbench of release 1.1, unchanged,
on its own RTL. Every run of the run list must pass, and the workload run
must give at least 950 tiles per 1,000 cycles at four lanes. The sign-off
command's bench, coverage and mutant checks run on the derivative's RTL as
on the frozen one.

The workload run can only show the easiest case, with aligned requests and
a fixed fabric latency of 8 cycles in order. A second testbench top
(``tests/throughput/rfd_throughput_tb.sv``) measures the case that the
derivative is built for. It reuses the testbench's AXI memory, MC, port
checker, ring and watermark drivers, support package and reference model
unchanged, and drives the following traffic.

- Windows of 16x4 samples (``req_w`` = 0, ``req_h`` = 0) at a ``req_x``
  that is not a multiple of 4, so that each takes two tiles.
- Requests in bi-predicted pairs, two different slots of one core in one
  plane at nearby positions, with the MC's queue kept at 8 requests.
- Fabric latency drawn from 2 to 40 cycles, returns in any order,
  ``axi_arready`` held at 1, no error and no malformed tile.
- ``win_ready`` held at 1 and every watermark at 8191, so that no request
  waits at the gate.

The figure is the number of read beats (tiles fetched and decoded) per
1,000 ``core_clk`` cycles over 20,000 cycles that start 500 cycles after
the first window. Every window is checked against the model as in the main
testbench. The run fails on a mismatch, a checker error, a watchdog, a span
with no beat or a log that cannot be read. ``make throughput-rfd4`` requires
at least 950 on the derivative's RTL, and ``make throughput-release11``
requires less than 950 on the frozen RTL with every window still correct.
The following table gives the figures of seed 1.

=========== ======= ================ ==========
RTL         Lanes   Beats per 1,000  Verdict
=========== ======= ================ ==========
rfd4        4       970              pass
Release 1.1 3       750              short, as required
=========== ======= ================ ==========

Seeds 2 to 8 gave 964 to 978 on the derivative and 749 to 750 on release
1.1. ``make throughput-negative`` runs six faulty cases on the derivative's
RTL, each of which must fail with its own message: a threshold above the
figure, a corrupted expected window, a beat lost from the scoreboard, an
empty measured span, a watchdog before the measurement and the release 1.1
verdict on a run that reaches 950. All six failed.

``make throughput-latency`` is a report and not a check. It runs the same
test on both RTLs with every read returned after a fixed latency
(plusargs ``latency_min`` and ``latency_max``), at 18 settings from 20 to
120 cycles, and prints the figure and the peak of outstanding reads of
each; a run that ends without a figure fails it. The four-lane RTL kept
1,000 beats per 1,000 cycles up to a setting of 60 cycles and release 1.1
kept 750 up to 81, and beyond both fell as 64 / (setting + 4). The
Recifo-RFD Integration Notes, section 7.7, give the table for the fabric.

4. Assertions
=============

The following table gives the assertions and where they are placed.

=================================================== ==========================
Assertion                                           Placed in
=================================================== ==========================
One parse per cycle in each lane                    Lane
Register-file write readable in the next cycle      Register file
Tile-buffer read to last sub-block within 13 cycles Lane
No register-file entry overwritten before its read  Register file
At most 64 outstanding reads, with unique IDs       Testbench AXI memory
No request released early                           Testbench
``req_ready`` 0 up to edge 6 after a core reset     Testbench port checker
=================================================== ==========================

5. Sign-off
===========

Sign-off runs the testbench on the RTL in CI on every landing, with mutants
from the first landing whose testbench passes and coverage from RTL freeze
on. The following table gives its functional checks and their bars.

=============== ============================================================
Check           Bar
=============== ============================================================
Netlists        Each run passes on the synthesized and the final netlist,
                from three random start states and from all ones
Coverage        90 % of RTL lines and of branches over all runs
Mutants         26 of 30 over all modules, and 14 of 20 in control logic
Equivalence     The last netlist of each CI flow is proved equal to the RTL
=============== ============================================================

For release 1.2 the netlist of the metal fix is proved equal to the patched
RTL, which covers DR-19. Sign-off's equiv check compares it with the
resynthesized patched RTL and its rtl check with the patched RTL. CI and
``make signoff`` prove it in two steps with the project's equivalence
checker, the fixed netlist against the resynthesized netlist and that
netlist against the patched RTL (``make eco-equivalence``), because a
direct comparison ended with no answer (run record R17).

A surviving mutant is answered with a better test. Coverage reached 100 %
of lines (848 of 848) and of branches (289 of 289) in ``signoff run
signoff/rfd.toml --only lock,design,bench,coverage --out
build/cover_test/run3``. The last branch to be reached was the head record
taken from the fetch tracker's write port, which the sequence of section
3.4 covers.

The mutant figures are from ``signoff run signoff/rfd.toml --only mutants
--out build/mutant_test/run2``, run with the core resets of section 3.3 in
the testbench. It caught 29 of 30 drawn mutants, with one more replaced as
proved equivalent, and 20 of 20 in control logic. The same draw gave the
same figures and the same survivor before section 3.3 was added. The
survivor inverts the reset value of the first stage of the commit request
synchronizer (``u_cfg.u_core.u_req_sync``, line 17 of ``rfd_sync``). A copy
of the RTL with this inversion passes every run, and the section 3.3
sequence saw the first ``req_ready`` after a held commit at edge 8 instead
of 9. The points below were worked out from the RTL, and the cases with
and without a waiting request were also run on that copy. They show that no
sequence at the ports and no check of the testbench can tell the mutant
from the RTL.

- The stage differs from the RTL only until the first edge out of reset
  (edge 3), at which both sample the request.
- With no request at that edge, the synchronized request is 1 for one
  cycle. The core starts its wait and leaves it without loading, because a
  load needs the request in two successive cycles, and ``req_ready`` is 0
  anyway because no configuration is valid. No port changes.
- With a request waiting, the handshake runs as in the RTL one core cycle
  earlier, so the load, ``req_ready`` and the acknowledge all move by one
  cycle. The Interface Specification, sections 5.3 and 6.1, orders these
  steps but gives them no latency, and both edges are later than the
  earliest that the bound of section 3.3 allows.
- With a request that a ring reset drops between edges 3 and 4, the mutant
  loads the held set and the RTL drops the commit. The Interface
  Specification, section 6.2, allows both.
- A check on the synchronizer itself cannot be written. Sign-off runs the
  unchanged testbench on a flattened netlist for the mutants and the
  netlist runs, in which the synchronizer's flops have no names, and its
  rules keep the testbench from reaching inside the block.

The mutant therefore stays listed as a survivor, which the bar of 26 of 30
allows.

6. Project scripts
==================

The following scripts cover what sign-off does not measure. Each is seen to
fail once on a bad input, and a script that cannot run fails. From release
2.0 on, ``make signoff`` runs each of them on the ``rfd4`` layout as well.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script
     - Check
     - Runs
   * - Scan shift simulation
     - Shifts a pattern through each of the 17 chains of the final netlist
       in the shift mode and expects it back after as many cycles as the
       chain has flops, complemented when that number is odd.
     - ``make signoff``
   * - Four-state reset simulation
     - Starts from an unknown state, applies both resets, and fails if any
       control output is unknown after reset.
     - ``make signoff``
   * - Chain check
     - Every flop is on a chain, no chain mixes clocks, chains 0 to 15
       differ by at most one flop, and chain 16 holds the ``ring_clk``
       flops.
     - ``make signoff``
   * - Floorplan check
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs and channels, pin sides and
       order, macro orientation, chains and routing layers.
     - CI
   * - Vt share
     - SLVT cells at most 28 % of all cells in the final netlist.
     - ``make signoff``
   * - Register-file report
     - Area, cell and SLVT count of the register file, its entries, write
       side and four read ports, and its worst slack at SS and FF on the
       write paths and on the read paths from the entries and from the
       read-address register, separately. Fails when a read start is
       neither an entry nor the read-address register.
     - ``make signoff``
   * - Worst-case throughput test
     - Read beats per 1,000 cycles under unaligned bi-predicted requests
       and out-of-order fabric latency of 2 to 40 cycles, at least 950 on
       ``rfd4`` and below 950 on release 1.1 (section 3.6), with six
       negative runs.
     - CI, ``make signoff``
   * - Tile reach
     - The farthest load of a tile-buffer read pin in ``rfd4``'s global
       placement lies no farther than 143.8 um, the farthest at three lanes,
       and a run at a limit of 10 um fails.
     - ``make signoff``

The block is one flat level, so no flat timing across a hierarchy is
needed. A check that misses stands on the pending list with its figure
until it passes.
