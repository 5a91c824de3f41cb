..
   ============================================================================
   design_review.rst  Faults found in review of the plan
   ============================================================================

=========================
Recifo-RFD Design Review
=========================

Before any design work, the plan of record was reviewed by reviewers who had
no part in it and who were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. Nine faults
(DR-1 to DR-9) were fixed in the plan. A second review of the revised plan
found three more (DR-10 to DR-12), which are settled in the Recifo-RFD
Interface Specification. The interface specification then went through the
same review, which found four faults in the resets and the commit handshake
(DR-13 to DR-16). The later use of the spare lane cycle had the same review
too (DR-17). The release 1.2 change, which adds the ERROR register as a
metal-only fix, gave three more (DR-18 to DR-20). The plan of the
four-lane derivative ``rfd4`` of release 2.0 had the same review, which
found five faults in its sizing, floorplan, throughput measure, IR
estimate and outline (DR-21 to DR-25).

Covering tests are named by their testbench run. The states of DR-1 to
DR-17 are those of the runs on commit dc0ef94 and later, and those of
DR-18 to DR-20 are those of the release run R18 of release 1.2, and those
of DR-21 to DR-25 are those of the runs R19 to R25 of ``rfd4``. The
following table gives each fault and its state.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Four lanes stream one tile per cycle and ``win_ready`` is held low
       for 100 cycles. The output buffer fills, the aligner and then the
       lanes stall after the tile-buffer read, and a tile read at cycle 60
       reaches the register file about 48 cycles later, against a limit of
       13.
     - High
     - Dispatch, before the tile-buffer read, is the only stall point. It
       reads a tile that completes a window only with one of 64
       output-buffer credits, which return as windows leave. Lanes and
       aligner have no stall input.
     - Runs ``stalls`` (two seeds), with the 13-cycle and entry-overwrite
       assertions of the RTL.
     - Fixed. Runs pass
   * - DR-2
     - Delay 8 rows and a watermark of 0 at the start of a picture. In 13
       bits, 0 - 8 wraps to 8184, and a request for tile row 0 is released
       before the rows exist.
     - High
     - The gate evaluates ``wm >= last_row + 1 + delay`` in 15 bits, with
       no subtraction.
     - Run ``gate``, with each watermark from 0 to the delay and the
       early-release check on every request.
     - Fixed. Run passes
   * - DR-3
     - A source band ends at row 4,320 with a delay of 8. Its watermark
       stops at 4,320, but a request for rows 4,316 to 4,319 needs 4,328.
       It is never released and blocks every later request.
     - High
     - A watermark of 8191 marks the whole band as final and releases all
       requests on it.
     - Run ``gate``, with requests for the last rows of a band and of the
       13-bit range.
     - Fixed. Run passes
   * - DR-4
     - Slot 5 of core 2 still shows 8191 from picture N-16 when it is given
       to picture N. A request for picture N is released before core 2 has
       decoded it, and stale data leaves with ``win_err`` low.
     - High
     - One generation bit per slot, carried by ``req_gen`` and ``wm_gen``.
       An entry of another generation counts as zero rows.
     - Run ``gate``, reusing a slot while the old generation's 8191
       stands.
     - Fixed. Run passes
   * - DR-5
     - ``core_rst_n`` is asserted with 40 reads outstanding. ``axi_rready``
       stays high, beats are accepted during reset, and after it a reused
       ID meets a stale return.
     - High
     - ``req_ready``, ``win_valid``, ``axi_arvalid`` and ``axi_rready`` are
       0 during reset. ``core_rst_n`` is also the port's ARESETn, so no
       read is outstanding across a reset.
     - Runs ``core_reset`` and ``mixed``, with resets in mid-traffic and
       reads outstanding, and a request in the first cycle after reset.
       The testbench's AXI memory drops its reads on reset.
     - Fixed. Runs pass
   * - DR-6
     - A core reset empties the watermark table. A source that has finished
       a picture sends no further update, and requests to that picture
       wait for good.
     - Medium
     - Each source repeats its 16 slots in rotation when it has no new
       update, which rebuilds the table within 16 cycles.
     - Runs ``core_reset`` and ``mixed``, with a watermark driver that
       follows the rotation rule.
     - Fixed. Runs pass
   * - DR-7
     - After an odd number of commits the ring-side commit toggle is 1. A
       ring reset clears it, the synchronizer reports a toggle, and the
       core loads base addresses and a delay of 0 in mid-traffic.
     - High
     - Commit by a four-phase request and acknowledge. The core loads only
       on a rising edge of the synchronized request. After a core reset
       ``req_ready`` stays 0 until the next commit.
     - Runs ``ring_reset`` (traffic and addresses unchanged) and
       ``core_reset`` (requests wait for the next commit).
     - Fixed. Runs pass
   * - DR-8
     - ``win_ready`` enables a clock gate that drives about 650 output
       flops through three buffer levels. Their clock is 80 to 100 ps ahead
       of the mean arrival, against 30 ps, and the same time is lost from
       the 387 ps left to ``win_ready``.
     - Medium
     - Registers on port paths use a D-side enable. A clock gate is used
       only where its enable comes from a register.
     - Sign-off clocks check on the routed layout. Run R10 gave 13.2 ps
       from the mean at the port registers.
     - Fixed. Sign-off check passes
   * - DR-9
     - About 14,000 ``core_clk`` flops fill 16 chains of about 875, and the
       400 or so ``ring_clk`` flops cannot fill a chain of that length
       without mixing clocks.
     - Low
     - The 16 ``core_clk`` chains are balanced to within one flop. The
       ``ring_clk`` chain holds its own domain and is shorter. As built,
       17,274 ``core_clk`` flops fill chains of 1,079 and 1,080, and the
       ring chain holds 486 (R11).
     - Floorplan check (17 chains, one clock each, balance) and the scan
       shift simulation through every chain of the routed netlist.
     - Fixed. Both pass on the routed layout of R11
   * - DR-10
     - A flat tile at sample value 1023 with qp 15 needs a 12-bit DC level.
       In the plan's format each sub-block then takes a 24-bit header and
       four 12-bit levels in group 0, 18 nibbles, and the tile needs 73 of
       its 64 nibbles.
     - High
     - A 16-bit DC field follows each header, and group 0 holds the three
       remaining levels. The same tile now takes 41 nibbles.
     - Every run, with flat tiles at 0, 1023 and other values checked
       against their source value, and the reference model's self-test.
     - Fixed. Runs pass
   * - DR-11
     - A commit during traffic changes BASE, PITCH or a stride while
       accepted requests are still waiting at the gate. Their reads go to
       addresses computed from the new values.
     - High
     - On the commit the core stops accepting requests and drains all
       accepted requests through address generation before it loads the
       shadows (Interface Specification, section 5.3).
     - Run ``config``, with requests accepted on both sides of commits in
       mid-traffic.
     - Fixed. Run passes
   * - DR-12
     - A commit is sent while the core is in reset, and firmware then
       writes new values. The core loads the registers when it leaves
       reset and takes the later writes, which were never committed.
     - Medium
     - A holding copy on the ring side takes the values at the commit and
       stays unchanged until the acknowledge. One later commit is held
       pending, and STATUS shows both.
     - Run ``core_reset``, with ``core_rst_n`` held through a commit and
       ring writes after it.
     - Fixed. Run passes
   * - DR-13
     - A ``core_rst_n`` pulse of one or two cycles. The handshake outputs
       were masked by the pin register alone, while the unit flops take
       their reset values three edges after the pin, so ``req_ready`` could
       return high with stale state for up to two cycles.
     - High
     - The four handshake outputs are masked while any stage of the reset
       pipeline holds the reset, so a pulse of any length resets the block.
     - Four-state reset simulation, and run ``core_reset`` with resets of
       1 to 7 cycles.
     - Fixed. Both pass
   * - DR-14
     - A ring reset while the core drains for a commit. The core still
       loads on its earlier request edge, by then from a holding copy that a
       later commit has rewritten, possibly in the same cycle.
     - High
     - The core leaves the wait without loading when its synchronized
       request falls, so a ring reset idles both ends of the handshake.
     - Run ``ring_reset``, with a ring reset during a commit.
     - Fixed. Run passes
   * - DR-15
     - A core reset after the ring side has seen the acknowledge. The
       handshake completes and STATUS reads 0, but the core comes out of
       reset with no valid configuration and waits for good.
     - Medium
     - Every core reset must be followed by a commit. Only a handshake still
       waiting for the acknowledge is served after the reset (Interface
       Specification, section 6.1, and Integration Notes, section 2).
     - Run ``core_reset``, with a reset a few cycles after a commit reaches
       the node.
     - Fixed in the specification. Run passes
   * - DR-16
     - A ring reset in the middle of a packet. The node restarts its byte
       count on a data byte, takes it as a header and commits its cleared
       registers.
     - Medium
     - The ring master resets with every node, so a packet cut by the
       reset is dropped and the next one starts with a header byte
       (Interface Specification, section 6.2).
     - Run ``ring_reset``, whose master restarts after the reset.
     - Fixed in the specification. Run passes
   * - DR-17
     - The row transform takes the plan's spare cycle, so the last
       sub-block is written at the end of c12 and read at c13. The
       specification still tied the last sub-block to 10 cycles after the
       tile register loads without saying how the cycles were counted,
       which reads as the old 12-cycle schedule.
     - Medium
     - The specification now states the flags and cycles that the check
       counts (load in c1, announcement in c11, write at the end of c12).
       The overwrite margins and the 13-cycle limit were worked through
       for one tile per cycle and for LANES of 2 to 4, and held.
     - The lane's 13-cycle assertion in every run, and the pipeline model
       with the spare cycle spent before the register-file write.
     - Fixed in the specification. Runs pass
   * - DR-18
     - A read error sets a sticky bit in STATUS. Firmware then commits
       corrected BASE values and waits for STATUS to read 0 (Interface
       Specification, section 5.3), which does not happen before the next
       core reset, and the firmware waits until then.
     - High
     - The sticky bit is a register of its own, ERROR at 0x0E, which only a
       core reset clears. STATUS keeps its two bits (Interface
       Specification, section 5.4).
     - Run ``read_error``, with a commit of corrected values after an
       error, in which STATUS must read 0 while ERROR stays 1.
     - Fixed in release 1.2. Run passes
   * - DR-19
     - The metal fix ORs the read term of 0x0E into the D pin of
       ``ring_out[0]``. That register loads only when ``take`` is 1 and
       holds otherwise. In a gap before byte 2 of a read of 0x0E with ERROR
       at 1, ``take`` is 0 and the netlist loads a 1 that the RTL does not.
       ``ring_out_vld`` is 0 in that cycle, but equivalence checking fails
       from every such state.
     - Medium
     - The new read term is qualified by ``take``, so that ``ring_out``
       holds when ``take`` is 0, as in the RTL.
     - Equivalence checking of the netlist of the metal fix against the
       patched RTL, in CI and in sign-off.
     - Fixed in release 1.2. Checks pass
   * - DR-20
     - A core reset clears the read-error flag on a ``core_clk`` edge,
       and the ring side takes it through two ``ring_clk`` stages. A clear that falls
       inside the first stage's sampling window holds the old value for
       one more edge, so a read in the first ring cycle after the core
       leaves reset can still return 1. The clear cannot be promised at a
       fixed ring edge.
     - Low
     - The Interface Specification, section 5.4, states the window counted
       from the clearing edge, in which the third ``ring_clk`` edge may
       give either value and the fourth and later give 0.
     - Run ``read_error``, with a read of ERROR in the first ring cycle
       after a core reset.
     - Fixed in release 1.2. Run passes
   * - DR-21
     - The plan added one lane of 19,700 cells to the frozen 85,174 and
       expected 106,000 cells. The step from three to four lanes also adds
       a register-file write port and dispatch, which gives 109,100 to
       109,800 cells, at the sign-off command's capacity of about 110,000
       cells on this machine, and about 46 GB of the 48 GB machine. A few
       hundred cells of repair, or a sign-off stopped for memory, would
       fail the derivative late.
     - High
     - The first step is a trial synthesis of the frozen RTL at four lanes,
       with its cells by unit, before any layout. The first ``rfd4``
       sign-off runs alone with its peak memory measured. The function is
       not cut and the lane count is not lowered.
     - Run records R19 (111,797 cells by unit) and R21 (peak memory and
       time of the first whole sign-off).
     - Closed. 111,797 cells (R19); the first whole sign-off completed at four cores with a peak of 23.1 GB in 47.8 minutes (R21), and R23 in 23.5 GB
   * - DR-22
     - The tile-buffer read has no spare cycle, since the row transform
       took it (R03), and the last sub-block reaches the register file in
       exactly 13 cycles. At four lanes each read bit drives four tile
       registers, and a fourth lane placed beside the other three would sit
       about 48 um farther away. A register on the path would make the
       limit 14 cycles.
     - Medium
     - The four lanes' parse units, which hold the tile registers, share
       one band under the tile-buffer macros, so that the farthest tile
       register is no farther than at three lanes (Design Specification,
       section 9.3). The path's slack is read first at the first
       placement. The lane pipeline is unchanged.
     - The first placement's slack on the path and the farthest tile
       register (R20), and the 13-cycle assertion in every run of the
       testbench on the derivative's RTL.
     - Closed. Farthest tile register 71.2 um against 143.8 um at three lanes, tile read +361.8 ps placed (R20) and +236.2 ps routed (R23); the assertion passes in every run
   * - DR-23
     - The workload run has aligned requests, a fixed fabric latency of 8
       cycles in order and no stall. A fetch unit limited to 32 reads
       outstanding would pass it at about 1,000 tiles per 1,000 cycles,
       yet at a latency of 40 cycles it gives about 32 / 43, or 744, less
       than release 1.1. The small bi-predicted requests that the
       derivative is built for are never measured.
     - Medium
     - The workload run stays the figure of record. A worst-case test adds
       small unaligned bi-predicted requests, a fabric latency of 2 to 40
       cycles with out-of-order returns, and counts read beats per 1,000
       cycles. It must reach 950 on the derivative and is also run on
       release 1.1 (Verification Plan, section 3.6).
     - ``make throughput-rfd4`` and ``make throughput-release11``.
     - Closed. 970 read beats per 1,000 cycles on rfd4, 750 on release 1.1
   * - DR-24
     - The plan scaled release 1.1's drop of 1.40 % by the power per unit
       area and got 1.55 %. The worst point is at a window-buffer macro,
       whose current rises about 1.29 times at one window per cycle, which
       gives about 1.81 % on VDD and 1.67 % on VSS, with about 1.3 mV left
       under the 2 % limit.
     - Low
     - The plan quotes the estimate from the macros' current, and the grid
       over the window-buffer macros is planned for it (Design
       Specification, section 9.6).
     - The ``rfd4`` sign-off's IR item and its worst point, against the
       estimate.
     - Closed in R23: 1.69 % on VDD and 1.19 % on VSS at window-buffer macros, after the core M5 straps went to 1.8 um (R22 read 2.18 % at a channel top)
   * - DR-25
     - The plan fixed the outline once the derivative first placed with
       timing near closure. The die follows the cell area that enters
       floorplanning, which grows while timing is chased (R01's four-lane
       area gives 36,860 um\ :sup:`2` of core against the plan's 33,200),
       and nothing would object.
     - Low
     - The derivative's RTL is frozen from its start, so its outline is
       fixed from its first synthesis, before any layout, and joins the
       locked limits as a goal on the die area before release 2.0.
     - The outline's derivation from R19 (Design Specification, section
       9.2), and the die-area goal in the release run.
     - Closed in R25: the outline derived from R19 was kept through closure, and the locked die-area goal of at most 35,006.6 um\ :sup:`2` passed in the release run (35,006.58 um\ :sup:`2`)
