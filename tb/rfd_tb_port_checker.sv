// ============================================================================
// rfd_tb_port_checker.sv  Handshake, reset and AXI rules at the ports
// ============================================================================

module rfd_tb_port_checker
  import rfd_tb_support::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_ready,

  input  logic         win_valid,
  input  logic         win_ready,
  input  logic [639:0] win_data,
  input  logic [7:0]   win_tag,
  input  logic         win_last,
  input  logic         win_err,

  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [5:0]   axi_rid
);

  // The block is out of reset at the third rising edge after the first edge
  // that samples core_rst_n high, so its outputs are checked for 0 up to and
  // including the sample taken at that edge.
  localparam int unsigned RELEASE_EDGES = 3;
  localparam int unsigned MAX_READS     = 64;

  // After a core reset no configuration is valid. Counting the first edge
  // that samples core_rst_n high as edge 0, a commit that is already waiting
  // passes the two synchronizer stages at edges 3 and 4, is loaded at edge 5
  // at the earliest and reaches the req_ready flop at edge 6, so req_ready
  // is 0 up to and including the sample taken at edge 6.
  localparam int unsigned COMMIT_EDGES  = 6;

  // ==========================================================================
  // State from the previous edge
  // ==========================================================================

  bit           armed        = 0;
  int unsigned  high_count   = 0;
  int unsigned  ready_edge   = 0;
  bit           held_ar      = 0;
  bit           held_win     = 0;
  bit           idle_win     = 0;
  logic [39:0]  last_araddr;
  logic [5:0]   last_arid;
  logic [639:0] last_data;
  logic [7:0]   last_tag;
  logic         last_last;
  logic         last_err;

  bit           outstanding [64];
  int unsigned  outstanding_count = 0;
  int unsigned  peak_outstanding  = 0;

  initial
    for (int id = 0; id < 64; id++)
      outstanding[id] = 0;

  always @(posedge core_clk) begin
    bit active;
    bit quiet;

    // Values sampled here were set at the previous edge
    quiet  = armed && high_count <= RELEASE_EDGES;
    active = armed && high_count > RELEASE_EDGES;

    // ========================================================================
    // Outputs in reset
    // ========================================================================

    if (quiet) begin
      if (req_ready !== 1'b0)
        fail("req_ready is not 0 in reset");
      if (axi_arvalid !== 1'b0)
        fail("axi_arvalid is not 0 in reset");
      if (axi_rready !== 1'b0)
        fail("axi_rready is not 0 in reset");
      if (win_valid !== 1'b0)
        fail("win_valid is not 0 in reset");
    end
    if (active && axi_rready !== 1'b1)
      fail("axi_rready is not 1 out of reset");

    // Earliest req_ready after a core reset
    if (active && high_count <= COMMIT_EDGES && req_ready !== 1'b0)
      fail($sformatf("req_ready is 1 at edge %0d after the core reset, before a commit can have been loaded",
                     high_count));
    if (active && ready_edge == 0 && req_ready === 1'b1)
      ready_edge = high_count;

    // ========================================================================
    // Constant read fields
    // ========================================================================

    if (armed) begin
      if (axi_arlen !== 8'd0)
        fail($sformatf("axi_arlen is %0d", axi_arlen));
      if (axi_arsize !== 3'd5)
        fail($sformatf("axi_arsize is %0d", axi_arsize));
      if (axi_arburst !== 2'd1)
        fail($sformatf("axi_arburst is %0d", axi_arburst));
      if (axi_arcache !== 4'b0011)
        fail($sformatf("axi_arcache is %b", axi_arcache));
      if (axi_arprot !== 3'd0)
        fail($sformatf("axi_arprot is %0d", axi_arprot));
    end

    // ========================================================================
    // Held transfers
    // ========================================================================

    if (held_ar && (axi_arvalid !== 1'b1 || axi_araddr !== last_araddr || axi_arid !== last_arid))
      fail("read address dropped or changed before axi_arready");
    if (held_win && (win_valid !== 1'b1 || win_data !== last_data || win_tag !== last_tag
                     || win_last !== last_last || win_err !== last_err))
      fail("window dropped or changed before win_ready");
    if (idle_win && active && !win_valid && (win_data !== last_data || win_tag !== last_tag
                                             || win_last !== last_last || win_err !== last_err))
      fail("window outputs changed while win_valid is 0");

    // ========================================================================
    // Outstanding reads
    // ========================================================================

    if (!core_rst_n) begin
      for (int id = 0; id < 64; id++)
        outstanding[id] = 0;
      outstanding_count = 0;
    end else if (active) begin
      if (axi_arvalid && axi_arready) begin
        if (outstanding[axi_arid])
          fail($sformatf("read ID %0d issued while outstanding", axi_arid));
        outstanding[axi_arid] = 1;
        outstanding_count++;
        if (outstanding_count > MAX_READS)
          fail($sformatf("%0d reads outstanding", outstanding_count));
        if (outstanding_count > peak_outstanding)
          peak_outstanding = outstanding_count;
      end
      if (axi_rvalid && axi_rready) begin
        if (!outstanding[axi_rid])
          fail($sformatf("return for read ID %0d that is not outstanding", axi_rid));
        else
          outstanding_count--;
        outstanding[axi_rid] = 0;
      end
    end

    // ========================================================================
    // Reset count and state for the next edge
    // ========================================================================

    if (!core_rst_n) begin
      armed      = 1;
      high_count = 0;
      ready_edge = 0;
    end else if (high_count < 1000)
      high_count++;

    held_ar     = core_rst_n && active && axi_arvalid && !axi_arready;
    held_win    = core_rst_n && active && win_valid && !win_ready;
    idle_win    = core_rst_n && active && !win_valid;
    last_araddr = axi_araddr;
    last_arid   = axi_arid;
    last_data   = win_data;
    last_tag    = win_tag;
    last_last   = win_last;
    last_err    = win_err;
  end

endmodule
