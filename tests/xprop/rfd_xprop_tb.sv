// ============================================================================
// rfd_xprop_tb.sv  Four-state reset check of the control outputs
// ============================================================================

module rfd_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES       = 100;
  localparam int COMMIT_LIMIT      = 200;
  localparam int WINDOW_LIMIT      = 400;
  localparam int RETURN_DELAY      = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 0;
  logic ring_clk = 0;

  always #0.339 core_clk = ~core_clk;

  initial begin
    #2.913;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every data input stays unknown while its valid is 0, so that an unknown
  // can only leave the block through logic that ignores the valid.
  logic         core_rst_n  = 0;
  logic         ring_rst_n  = 0;
  logic         ring_in_vld = 0;
  logic [7:0]   ring_in     = 'x;
  logic         ring_out_vld;
  logic [7:0]   ring_out;
  logic         scan_en     = 0;
  logic [16:0]  scan_in     = 'x;
  logic [16:0]  scan_out;

  logic         req_valid   = 0;
  logic         req_ready;
  logic [3:0]   req_pic     = 'x;
  logic         req_gen     = 'x;
  logic [1:0]   req_core    = 'x;
  logic [1:0]   req_plane   = 'x;
  logic [10:0]  req_x       = 'x;
  logic [10:0]  req_y       = 'x;
  logic [2:0]   req_w       = 'x;
  logic [3:0]   req_h       = 'x;
  logic [7:0]   req_tag     = 'x;

  logic         win_valid;
  logic         win_ready   = 0;
  logic [639:0] win_data;
  logic [7:0]   win_tag;
  logic         win_last;
  logic         win_err;

  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid  = 0;
  logic         axi_rready;
  logic [255:0] axi_rdata   = 'x;
  logic [5:0]   axi_rid     = 'x;
  logic [1:0]   axi_rresp   = 'x;
  logic         axi_rlast   = 'x;

  logic [3:0]   wm_valid    = '0;
  logic [3:0]   wm_gen      = 'x;
  logic [15:0]  wm_pic      = 'x;
  logic [51:0]  wm_row      = 'x;

  recifo_rfd dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("XPROP FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // Core side. The checks start one cycle after the first edge that samples
  // the reset low, because the pin register starts unknown.
  logic core_checked = 0;
  logic core_in_reset;
  int   core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == 1)
      core_checked <= 1;
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown({req_ready, win_valid, axi_arvalid, axi_rready}))
        fail($sformatf("handshake unknown: req_ready %b win_valid %b axi_arvalid %b axi_rready %b",
                       req_ready, win_valid, axi_arvalid, axi_rready));
      if (core_in_reset && (req_ready || win_valid || axi_arvalid || axi_rready))
        fail($sformatf("handshake high in reset: req_ready %b win_valid %b axi_arvalid %b axi_rready %b",
                       req_ready, win_valid, axi_arvalid, axi_rready));
      if ($isunknown({axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, scan_out}))
        fail("constant output unknown");
      if (axi_arvalid === 1 && $isunknown({axi_araddr, axi_arid}))
        fail($sformatf("read address unknown: %h id %h", axi_araddr, axi_arid));
      if (win_valid === 1 && $isunknown({win_tag, win_last, win_err}))
        fail($sformatf("window fields unknown: tag %h last %b err %b", win_tag, win_last, win_err));
    end
  end

  // Ring side, from the cycle after the second edge that samples the reset
  logic ring_checked = 0;
  logic ring_in_reset;
  int   ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle == 2)
      ring_checked <= 1;
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_vld))
        fail("ring_out_vld unknown");
      if (ring_in_reset && ring_out_vld)
        fail("ring_out_vld high in reset");
      if (ring_out_vld === 1 && $isunknown(ring_out))
        fail($sformatf("ring_out unknown: %h", ring_out));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ring_byte(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_vld = 1;
    ring_in     = value;
    @(negedge ring_clk);
    ring_in_vld = 0;
    ring_in     = 'x;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Read returns, one beat of zeros for each address, which the lanes take
  // as a format error. Outputs are sampled on the falling edge, so a
  // transfer seen there happens at the next rising edge.
  initial begin
    forever begin
      @(negedge core_clk);
      if (axi_arvalid === 1 && axi_arready === 1) begin
        fork
          begin
            automatic logic [5:0] id = axi_arid;
            core_cycles(RETURN_DELAY + 1);
            axi_rvalid = 1;
            axi_rid    = id;
            axi_rresp  = 2'd0;
            axi_rdata  = '0;
            axi_rlast  = 1;
            while (axi_rready !== 1) @(negedge core_clk);
            @(negedge core_clk);
            axi_rvalid = 0;
            axi_rid    = 'x;
            axi_rresp  = 'x;
            axi_rdata  = 'x;
            axi_rlast  = 'x;
          end
        join_none
      end
    end
  end

  int waited;
  int commit_cycles;
  int window_cycles;

  initial begin
    core_in_reset = 1;
    ring_in_reset = 1;

    // Both resets
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
        repeat (2) @(posedge ring_clk);
        ring_in_reset = 0;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        repeat (4) @(posedge core_clk);
        core_in_reset = 0;
      end
    join

    // Idle after reset, no configuration yet
    core_cycles(IDLE_CYCLES);
    if (req_ready !== 0)
      fail($sformatf("req_ready %b before the first commit", req_ready));
    if (axi_rready !== 1)
      fail($sformatf("axi_rready %b out of reset", axi_rready));

    // Commit the reset values
    ring_byte(8'h80);
    ring_byte(8'h00);
    repeat (4) ring_byte(8'h00);
    waited = 0;
    while (req_ready !== 1 && waited < COMMIT_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (req_ready !== 1)
      fail("req_ready not raised by the commit");
    commit_cycles = waited;

    // One window of one tile, released by a final watermark
    @(negedge core_clk);
    wm_valid  = 4'b0001;
    wm_gen    = '0;
    wm_pic    = '0;
    wm_row    = {4{13'd8191}};
    @(negedge core_clk);
    wm_valid  = '0;
    wm_gen    = 'x;
    wm_pic    = 'x;
    wm_row    = 'x;

    req_valid = 1;
    req_pic   = 0;
    req_gen   = 0;
    req_core  = 0;
    req_plane = 0;
    req_x     = 0;
    req_y     = 0;
    req_w     = 0;
    req_h     = 0;
    req_tag   = 8'h5a;
    while (req_ready !== 1) @(negedge core_clk);
    @(negedge core_clk);
    req_valid = 0;
    {req_pic, req_gen, req_core, req_plane, req_x, req_y, req_w, req_h, req_tag} = 'x;

    axi_arready = 1;
    win_ready   = 1;
    waited = 0;
    while (win_valid !== 1 && waited < WINDOW_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (win_valid !== 1)
      fail("no window within the limit");
    window_cycles = waited;
    $display("window after %0d cycles: tag %h last %b err %b", window_cycles, win_tag, win_last, win_err);
    core_cycles(IDLE_CYCLES);

    if (errors == 0)
      $display("XPROP PASS: commit in %0d cycles, window in %0d, %0d core cycles",
               commit_cycles, window_cycles, core_cycle);
    else
      $error("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule
