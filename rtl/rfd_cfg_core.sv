// ============================================================================
// rfd_cfg_core.sv  Core-side commit handshake and shadow registers
// ============================================================================

module rfd_cfg_core (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Commit handshake, request from ring_clk
  input  logic             commit_req,
  output logic             commit_ack,

  // Holding copy, stable while the request is high
  input  logic [3:0][27:0] hold_base,
  input  logic [23:0]      hold_pitch,
  input  logic [23:0]      hold_cb_offset,
  input  logic [23:0]      hold_cr_offset,
  input  logic [11:0]      hold_luma_stride,
  input  logic [11:0]      hold_chroma_stride,
  input  logic [7:0]       hold_delay,

  // Request gate
  input  logic             gate_idle,
  output logic             accept_open,

  // Shadow registers
  output logic [3:0][27:0] base,
  output logic [23:0]      pitch,
  output logic [23:0]      cb_offset,
  output logic [23:0]      cr_offset,
  output logic [11:0]      luma_stride,
  output logic [11:0]      chroma_stride,
  output logic [7:0]       delay
);

  // --------------------------------------------------------------------------
  // Request edge
  // --------------------------------------------------------------------------

  logic req_sync;
  logic req_last;
  logic req_rise;

  rfd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_req),
    .q   (req_sync)
  );

  assign req_rise = req_sync & ~req_last;

  // --------------------------------------------------------------------------
  // Drain, load and acknowledge
  // --------------------------------------------------------------------------

  // A request that falls before the load (ring reset) cancels the commit, so
  // the core never loads a holding copy that the ring side may rewrite.
  logic draining;
  logic load;
  logic shadow_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_last     <= 1'b0;
      draining     <= 1'b0;
      load         <= 1'b0;
      commit_ack   <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      req_last     <= req_sync;
      draining     <= req_sync & (req_rise | draining) & ~load;
      load         <= req_sync & draining & gate_idle & ~load;
      commit_ack   <= req_sync & (commit_ack | load);
      shadow_valid <= shadow_valid | load;
    end
  end

  assign accept_open = shadow_valid & ~draining & ~req_rise;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  logic shadow_clk;

  rfd_icg u_shadow_icg (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    base          <= hold_base;
    pitch         <= hold_pitch;
    cb_offset     <= hold_cb_offset;
    cr_offset     <= hold_cr_offset;
    luma_stride   <= hold_luma_stride;
    chroma_stride <= hold_chroma_stride;
    delay         <= hold_delay;
  end

endmodule
