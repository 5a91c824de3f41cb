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
Interface Specification.

Covering tests are named by their testbench run. The chain check, the scan
shift simulation and the sign-off clocks check run in the first full
sign-off pass after the clock tree, which has not yet been made. The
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
     - Run ``stalls``, with the 13-cycle and entry-overwrite assertions.
       Pipeline model.
     - Fixed. Test planned
   * - DR-2
     - Delay 8 rows and a watermark of 0 at the start of a picture. In 13
       bits, 0 - 8 wraps to 8184, and a request for tile row 0 is released
       before the rows exist.
     - High
     - The gate evaluates ``wm >= last_row + 1 + delay`` in 15 bits, with
       no subtraction.
     - Run ``watermark``, with each watermark from 0 to the delay, and the
       early-release check.
     - Fixed. Test planned
   * - DR-3
     - A source band ends at row 4,320 with a delay of 8. Its watermark
       stops at 4,320, but a request for rows 4,316 to 4,319 needs 4,328.
       It is never released and blocks every later request.
     - High
     - A watermark of 8191 marks the whole band as final and releases all
       requests on it.
     - Run ``watermark``, with requests for the last rows of a band and of
       a picture.
     - Fixed. Test planned
   * - DR-4
     - Slot 5 of core 2 still shows 8191 from picture N-16 when it is given
       to picture N. A request for picture N is released before core 2 has
       decoded it, and stale data leaves with ``win_err`` low.
     - High
     - One generation bit per slot, carried by ``req_gen`` and ``wm_gen``.
       An entry of another generation counts as zero rows.
     - Run ``watermark``, reusing a slot while the old value stands.
     - Fixed. Test planned
   * - DR-5
     - ``core_rst_n`` is asserted with 40 reads outstanding. ``axi_rready``
       stays high, beats are accepted during reset, and after it a reused
       ID meets a stale return.
     - High
     - ``req_ready``, ``win_valid``, ``axi_arvalid`` and ``axi_rready`` are
       0 during reset. ``core_rst_n`` is also the port's ARESETn, so no
       read is outstanding across a reset.
     - Run ``core_reset``, in mid-traffic with reads outstanding and a
       request in the first cycle after reset. AXI model.
     - Fixed. Test planned
   * - DR-6
     - A core reset empties the watermark table. A source that has finished
       a picture sends no further update, and requests to that picture
       wait for good.
     - Medium
     - Each source repeats its 16 slots in rotation when it has no new
       update, which rebuilds the table within 16 cycles.
     - Run ``core_reset``, with a watermark driver that follows the
       rotation rule.
     - Fixed. Test planned
   * - DR-7
     - After an odd number of commits the ring-side commit toggle is 1. A
       ring reset clears it, the synchronizer reports a toggle, and the
       core loads base addresses and a delay of 0 in mid-traffic.
     - High
     - Commit by a four-phase request and acknowledge. The core loads only
       on a rising edge of the synchronized request. After a core reset
       ``req_ready`` stays 0 until the next commit.
     - Runs ``ring_reset`` (traffic continues unchanged) and
       ``core_reset`` (requests wait for the next commit).
     - Fixed. Test planned
   * - DR-8
     - ``win_ready`` enables a clock gate that drives about 650 output
       flops through three buffer levels. Their clock is 80 to 100 ps ahead
       of the mean arrival, against 30 ps, and the same time is lost from
       the 387 ps left to ``win_ready``.
     - Medium
     - Registers on port paths use a D-side enable. A clock gate is used
       only where its enable comes from a register.
     - Sign-off clocks check after the clock tree, and the placed timing of
       ``win_ready``.
     - Fixed. Check not yet run (first full pass)
   * - DR-9
     - About 14,000 ``core_clk`` flops fill 16 chains of about 875, and the
       400 or so ``ring_clk`` flops cannot fill a chain of that length
       without mixing clocks.
     - Low
     - The 16 ``core_clk`` chains are balanced to within one flop. The
       ``ring_clk`` chain holds its own domain and is shorter.
     - Chain check and scan shift simulation.
     - Fixed. Check not yet run (first full pass)
   * - DR-10
     - A flat tile at sample value 1023 with qp 15 needs a 12-bit DC level.
       In the plan's format each sub-block then takes a 24-bit header and
       four 12-bit levels in group 0, 18 nibbles, and the tile needs 73 of
       its 64 nibbles.
     - High
     - A 16-bit DC field follows each header, and group 0 holds the three
       remaining levels. The same tile now takes 41 nibbles.
     - Run ``workload``, with flat tiles at 0 and 1023. Reference model
       codec.
     - Fixed. Test planned
   * - DR-11
     - A commit during traffic changes BASE, PITCH or a stride while
       accepted requests are still waiting at the gate. Their reads go to
       addresses computed from the new values.
     - High
     - On the commit the core stops accepting requests and drains all
       accepted requests through address generation before it loads the
       shadows (Interface Specification, section 5.3).
     - Run ``commit``, with requests accepted on both sides of a commit in
       mid-traffic.
     - Fixed. Test planned
   * - DR-12
     - A commit is sent while the core is in reset, and firmware then
       writes new values. The core loads the registers when it leaves
       reset and takes the later writes, which were never committed.
     - Medium
     - A holding copy on the ring side takes the values at the commit and
       stays unchanged until the acknowledge. One later commit is held
       pending, and STATUS shows both.
     - Run ``commit``, with ``core_rst_n`` held through a commit and ring
       writes after it.
     - Fixed. Test planned
