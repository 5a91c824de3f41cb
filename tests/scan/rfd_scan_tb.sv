// ============================================================================
// rfd_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

module rfd_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 17;
  localparam int CORE_CHAINS = 16;
  localparam int LIMIT       = 3072;
  localparam int WINDOW      = 512;
  localparam int CYCLES      = LIMIT + WINDOW;

  // ==========================================================================
  // Clocks, both at 200 MHz in the shift mode
  // ==========================================================================

  logic core_clk = 0;
  logic ring_clk = 0;

  always #2.5 core_clk = ~core_clk;

  // ring_clk is asynchronous in function, so it runs a quarter period late
  initial begin
    #1.25;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  logic         scan_en = 1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         ring_out_vld;
  logic [7:0]   ring_out;
  logic         req_ready;
  logic         win_valid;
  logic [639:0] win_data;
  logic [7:0]   win_tag;
  logic         win_last;
  logic         win_err;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rready;

  recifo_rfd dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in_vld  (1'b0),
    .ring_in      (8'd0),
    .ring_out_vld (ring_out_vld),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_pic      (4'd0),
    .req_gen      (1'b0),
    .req_core     (2'd0),
    .req_plane    (2'd0),
    .req_x        (11'd0),
    .req_y        (11'd0),
    .req_w        (3'd0),
    .req_h        (4'd0),
    .req_tag      (8'd0),
    .win_valid    (win_valid),
    .win_ready    (1'b0),
    .win_data     (win_data),
    .win_tag      (win_tag),
    .win_last     (win_last),
    .win_err      (win_err),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b0),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rdata    (256'd0),
    .axi_rid      (6'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0),
    .wm_valid     (4'd0),
    .wm_gen       (4'd0),
    .wm_pic       (16'd0),
    .wm_row       (52'd0)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, recorded by shift edge.
  // scan_out after edge k holds the bit that entered at edge k - n + 1,
  // complemented when n is odd.
  bit   stimulus [CHAINS][1:CYCLES];
  logic response [CHAINS][1:CYCLES];
  bit   [31:0] lfsr [CHAINS];
  int   edges [CHAINS];

  function automatic bit [31:0] lfsr_step(input bit [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic capture(input int chain);
    edges[chain]++;
    if (edges[chain] <= CYCLES)
      stimulus[chain][edges[chain]] = scan_in[chain];
  endtask

  // Record the response to the last edge, then set the input for the next
  task automatic observe(input int chain);
    if (edges[chain] > 0 && edges[chain] <= CYCLES)
      response[chain][edges[chain]] = scan_out[chain];
    lfsr[chain]    = lfsr_step(lfsr[chain]);
    scan_in[chain] = lfsr[chain][0];
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]  = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      edges[chain] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      capture(chain);
  end

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      observe(chain);
  end

  always @(posedge ring_clk) begin
    capture(CHAINS - 1);
  end

  always @(negedge ring_clk) begin
    observe(CHAINS - 1);
  end

  // ==========================================================================
  // Evaluation
  // ==========================================================================

  int flops = 0;
  int errors = 0;
  int length [CHAINS];

  // Shift delay n and inversion that explain every response after LIMIT
  function automatic int find_delay(input int chain, output bit inverted);
    for (int n = 1; n <= LIMIT; n++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit matched = 1;
        for (int k = LIMIT + 1; k <= CYCLES && matched; k++)
          matched = response[chain][k] === logic'(stimulus[chain][k - n + 1] ^ polarity[0]);
        if (matched) begin
          inverted = polarity[0];
          return n;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    bit inverted;
    int first_known;
    int unknown_after;
    int core_shortest;
    int core_longest;
    int total;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0)
      $fatal(1, "SCAN FAIL: +flops=N, the netlist's scan flop count, is missing");

    wait (edges[CHAINS - 1] > CYCLES && edges[0] > CYCLES);

    core_shortest = LIMIT;
    core_longest  = 0;
    total         = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = find_delay(chain, inverted);

      // The flops start unknown, so the output is known from edge n on
      first_known = 0;
      for (int k = 1; k <= CYCLES && first_known == 0; k++)
        if (!$isunknown(response[chain][k]))
          first_known = k;
      unknown_after = 0;
      for (int k = length[chain] > 0 ? length[chain] : CYCLES; k <= CYCLES; k++)
        if ($isunknown(response[chain][k]))
          unknown_after++;

      $display("chain %2d  %s  %5d flops  %s  first known output at edge %0d",
               chain, chain < CORE_CHAINS ? "core_clk" : "ring_clk", length[chain],
               inverted ? "inverted" : "direct  ", first_known);

      if (length[chain] == 0) begin
        $error("SCAN FAIL chain %0d: no shift delay up to %0d explains scan_out", chain, LIMIT);
        errors++;
        continue;
      end
      if (inverted != length[chain][0]) begin
        $error("SCAN FAIL chain %0d: %0d flops but %s output", chain, length[chain],
               inverted ? "inverted" : "direct");
        errors++;
      end
      if (unknown_after > 0) begin
        $error("SCAN FAIL chain %0d: %0d unknown bits after the flush", chain, unknown_after);
        errors++;
      end
      if (first_known != length[chain]) begin
        $error("SCAN FAIL chain %0d: output known from edge %0d, expected %0d", chain, first_known,
               length[chain]);
        errors++;
      end

      total += length[chain];
      if (chain < CORE_CHAINS) begin
        core_shortest = length[chain] < core_shortest ? length[chain] : core_shortest;
        core_longest  = length[chain] > core_longest ? length[chain] : core_longest;
      end
    end

    if (core_longest - core_shortest > 1) begin
      $error("SCAN FAIL core chains of %0d to %0d flops", core_shortest, core_longest);
      errors++;
    end
    if (total != flops) begin
      $error("SCAN FAIL %0d flops shifted, the netlist has %0d", total, flops);
      errors++;
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains, core chains of %0d to %0d flops, ring chain %0d, %0d flops",
               CHAINS, core_shortest, core_longest, length[CHAINS - 1], total);
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
