// ============================================================================
// rfd_cfg.sv  Configuration ring node and core shadow copies
// ============================================================================

module rfd_cfg (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_rst,
  input  logic             scan_en,

  // Ring
  input  logic             ring_in_vld,
  input  logic [7:0]       ring_in,
  output logic             ring_out_vld,
  output logic [7:0]       ring_out,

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

  logic             commit_req;
  logic             commit_ack;
  logic [3:0][27:0] hold_base;
  logic [23:0]      hold_pitch;
  logic [23:0]      hold_cb_offset;
  logic [23:0]      hold_cr_offset;
  logic [11:0]      hold_luma_stride;
  logic [11:0]      hold_chroma_stride;
  logic [7:0]       hold_delay;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  rfd_cfg_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .rst                (ring_rst),
    .scan_en            (scan_en),
    .ring_in_vld        (ring_in_vld),
    .ring_in            (ring_in),
    .ring_out_vld       (ring_out_vld),
    .ring_out           (ring_out),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .hold_base          (hold_base),
    .hold_pitch         (hold_pitch),
    .hold_cb_offset     (hold_cb_offset),
    .hold_cr_offset     (hold_cr_offset),
    .hold_luma_stride   (hold_luma_stride),
    .hold_chroma_stride (hold_chroma_stride),
    .hold_delay         (hold_delay)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  rfd_cfg_core u_core (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .hold_base          (hold_base),
    .hold_pitch         (hold_pitch),
    .hold_cb_offset     (hold_cb_offset),
    .hold_cr_offset     (hold_cr_offset),
    .hold_luma_stride   (hold_luma_stride),
    .hold_chroma_stride (hold_chroma_stride),
    .hold_delay         (hold_delay),
    .gate_idle          (gate_idle),
    .accept_open        (accept_open),
    .base               (base),
    .pitch              (pitch),
    .cb_offset          (cb_offset),
    .cr_offset          (cr_offset),
    .luma_stride        (luma_stride),
    .chroma_stride      (chroma_stride),
    .delay              (delay)
  );

endmodule
