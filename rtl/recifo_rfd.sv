// ============================================================================
// recifo_rfd.sv  Recifo-RFD reference fetch and decompression unit
// ============================================================================

module recifo_rfd
  import rfd_pkg::*;
(
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_vld,
  input  logic [7:0]    ring_in,
  output logic          ring_out_vld,
  output logic [7:0]    ring_out,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,

  // MC request
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_pic,
  input  logic          req_gen,
  input  logic [1:0]    req_core,
  input  logic [1:0]    req_plane,
  input  logic [10:0]   req_x,
  input  logic [10:0]   req_y,
  input  logic [2:0]    req_w,
  input  logic [3:0]    req_h,
  input  logic [7:0]    req_tag,

  // Window
  output logic          win_valid,
  input  logic          win_ready,
  output logic [639:0]  win_data,
  output logic [7:0]    win_tag,
  output logic          win_last,
  output logic          win_err,

  // AXI4 read master
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [5:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [5:0]    axi_rid,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // Watermark broadcast
  input  logic [3:0]    wm_valid,
  input  logic [3:0]    wm_gen,
  input  logic [15:0]   wm_pic,
  input  logic [51:0]   wm_row
);

  localparam int TILE_CREDITS = 8;

  // Unit reset copies
  localparam int RST_CFG   = 0;
  localparam int RST_WM    = 1;
  localparam int RST_GATE  = 2;
  localparam int RST_FETCH = 3;
  localparam int RST_DISP  = 4;
  localparam int RST_SBRF  = 5;
  localparam int RST_OBUF  = 6;
  localparam int RST_LANE  = 7;
  localparam int RST_UNITS = RST_LANE + LANES;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic                 core_port_hold;
  logic [RST_UNITS-1:0] core_rst;
  logic                 ring_rst;

  rfd_reset #(
    .UNITS (RST_UNITS)
  ) u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_port_hold (core_port_hold),
    .core_rst       (core_rst),
    .ring_rst       (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic             gate_idle;
  logic             accept_open;
  logic [3:0][27:0] base;
  logic [23:0]      pitch;
  logic [23:0]      cb_offset;
  logic [23:0]      cr_offset;
  logic [11:0]      luma_stride;
  logic [11:0]      chroma_stride;
  logic [7:0]       delay;

  rfd_cfg u_cfg (
    .core_clk      (core_clk),
    .core_rst      (core_rst[RST_CFG]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .ring_in_vld   (ring_in_vld),
    .ring_in       (ring_in),
    .ring_out_vld  (ring_out_vld),
    .ring_out      (ring_out),
    .gate_idle     (gate_idle),
    .accept_open   (accept_open),
    .base          (base),
    .pitch         (pitch),
    .cb_offset     (cb_offset),
    .cr_offset     (cr_offset),
    .luma_stride   (luma_stride),
    .chroma_stride (chroma_stride),
    .delay         (delay)
  );

  // --------------------------------------------------------------------------
  // Watermark table
  // --------------------------------------------------------------------------

  logic [5:0]  wm_index_a;
  logic [14:0] wm_entry_a;
  logic [5:0]  wm_index_b;
  logic [14:0] wm_entry_b;

  rfd_wm u_wm (
    .clk          (core_clk),
    .rst          (core_rst[RST_WM]),
    .wm_valid     (wm_valid),
    .wm_gen       (wm_gen),
    .wm_pic       (wm_pic),
    .wm_row       (wm_row),
    .read_index_a (wm_index_a),
    .read_entry_a (wm_entry_a),
    .read_index_b (wm_index_b),
    .read_entry_b (wm_entry_b)
  );

  // --------------------------------------------------------------------------
  // Request gate
  // --------------------------------------------------------------------------

  logic        req_ready_reg;
  logic        tile_valid;
  logic [34:0] tile_addr;
  tile_meta_t  tile_meta;
  logic        tile_credit;

  rfd_gate #(
    .CREDITS (TILE_CREDITS)
  ) u_gate (
    .clk           (core_clk),
    .rst           (core_rst[RST_GATE]),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready_reg),
    .req_pic       (req_pic),
    .req_gen       (req_gen),
    .req_core      (req_core),
    .req_plane     (req_plane),
    .req_x         (req_x),
    .req_y         (req_y),
    .req_w         (req_w),
    .req_h         (req_h),
    .req_tag       (req_tag),
    .accept_open   (accept_open),
    .idle          (gate_idle),
    .base          (base),
    .pitch         (pitch),
    .cb_offset     (cb_offset),
    .cr_offset     (cr_offset),
    .luma_stride   (luma_stride),
    .chroma_stride (chroma_stride),
    .delay         (delay),
    .wm_index_a    (wm_index_a),
    .wm_entry_a    (wm_entry_a),
    .wm_index_b    (wm_index_b),
    .wm_entry_b    (wm_entry_b),
    .tile_valid    (tile_valid),
    .tile_addr     (tile_addr),
    .tile_meta     (tile_meta),
    .tile_credit   (tile_credit)
  );

  // --------------------------------------------------------------------------
  // Fetch and tile buffer
  // --------------------------------------------------------------------------

  logic                 arvalid_reg;
  logic                 rready_reg;
  logic                 tbuf_wr_en;
  logic [SLOT_BITS-1:0] tbuf_wr_addr;
  logic [255:0]         tbuf_wr_data;
  logic [255:0]         tbuf_rd_data;
  logic                 head_valid;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_err;
  tile_meta_t           head_meta;
  logic                 head_pop;

  rfd_fetch #(
    .QUEUE_DEPTH (TILE_CREDITS)
  ) u_fetch (
    .clk          (core_clk),
    .rst          (core_rst[RST_FETCH]),
    .scan_en      (scan_en),
    .tile_valid   (tile_valid),
    .tile_addr    (tile_addr),
    .tile_meta    (tile_meta),
    .tile_credit  (tile_credit),
    .axi_arvalid  (arvalid_reg),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (rready_reg),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .tbuf_wr_en   (tbuf_wr_en),
    .tbuf_wr_addr (tbuf_wr_addr),
    .tbuf_wr_data (tbuf_wr_data),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_err     (head_err),
    .head_meta    (head_meta),
    .head_pop     (head_pop)
  );

  rfd_tbuf u_tbuf (
    .clk     (core_clk),
    .wr_en   (tbuf_wr_en),
    .wr_addr (tbuf_wr_addr),
    .wr_data (tbuf_wr_data),
    .rd_en   (head_pop),
    .rd_addr (head_slot),
    .rd_data (tbuf_rd_data)
  );

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_start;
  logic [1:0]       lane_seq;
  logic             lane_err;
  logic             credit_return;
  logic             desc_valid;
  logic [3:0]       desc_slot;
  logic [7:0]       desc_tag;
  logic             desc_last;

  rfd_disp u_disp (
    .clk           (core_clk),
    .rst           (core_rst[RST_DISP]),
    .head_valid    (head_valid),
    .head_err      (head_err),
    .head_meta     (head_meta),
    .head_pop      (head_pop),
    .lane_start    (lane_start),
    .lane_seq      (lane_seq),
    .lane_err      (lane_err),
    .credit_return (credit_return),
    .desc_valid    (desc_valid),
    .desc_slot     (desc_slot),
    .desc_tag      (desc_tag),
    .desc_last     (desc_last)
  );

  // --------------------------------------------------------------------------
  // Decompression lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]              wr_next_valid;
  logic [LANES-1:0][3:0]         wr_next_entry;
  logic [LANES-1:0]              wr_err;
  logic [LANES-1:0][SB_BITS-1:0] wr_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rfd_lane u_lane (
      .clk           (core_clk),
      .rst           (core_rst[RST_LANE + lane]),
      .scan_en       (scan_en),
      .start         (lane_start[lane]),
      .start_seq     (lane_seq),
      .start_err     (lane_err),
      .tile_data     (tbuf_rd_data),
      .wr_next_valid (wr_next_valid[lane]),
      .wr_next_entry (wr_next_entry[lane]),
      .wr_err        (wr_err[lane]),
      .wr_data       (wr_data[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Sub-block register file and aligner
  // --------------------------------------------------------------------------

  logic [3:0][3:0]         rd_entry;
  logic [3:0][SB_BITS-1:0] rd_data;
  logic [3:0]              rd_err;

  rfd_sbrf u_sbrf (
    .clk           (core_clk),
    .rst           (core_rst[RST_SBRF]),
    .scan_en       (scan_en),
    .wr_next_valid (wr_next_valid),
    .wr_next_entry (wr_next_entry),
    .wr_err        (wr_err),
    .wr_data       (wr_data),
    .rd_valid      (desc_valid),
    .rd_entry      (rd_entry),
    .rd_data       (rd_data),
    .rd_err        (rd_err)
  );

  logic                win_wr_valid;
  logic [WIN_BITS-1:0] win_wr_data;
  logic [7:0]          win_wr_tag;
  logic                win_wr_last;
  logic                win_wr_err;

  rfd_align u_align (
    .desc_valid   (desc_valid),
    .desc_slot    (desc_slot),
    .desc_tag     (desc_tag),
    .desc_last    (desc_last),
    .rd_entry     (rd_entry),
    .rd_data      (rd_data),
    .rd_err       (rd_err),
    .win_wr_valid (win_wr_valid),
    .win_wr_data  (win_wr_data),
    .win_wr_tag   (win_wr_tag),
    .win_wr_last  (win_wr_last),
    .win_wr_err   (win_wr_err)
  );

  // --------------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------------

  logic win_valid_reg;

  rfd_obuf u_obuf (
    .clk           (core_clk),
    .rst           (core_rst[RST_OBUF]),
    .scan_en       (scan_en),
    .wr_valid      (win_wr_valid),
    .wr_data       (win_wr_data),
    .wr_tag        (win_wr_tag),
    .wr_last       (win_wr_last),
    .wr_err        (win_wr_err),
    .win_valid     (win_valid_reg),
    .win_ready     (win_ready),
    .win_data      (win_data),
    .win_tag       (win_tag),
    .win_last      (win_last),
    .win_err       (win_err),
    .credit_return (credit_return)
  );

  // --------------------------------------------------------------------------
  // Port handshakes and constants
  // --------------------------------------------------------------------------

  // The handshake flops take their reset values two cycles after the pin
  // register, so the reset stages mask them until then.
  assign req_ready   = req_ready_reg & ~core_port_hold;
  assign axi_arvalid = arvalid_reg & ~core_port_hold;
  assign axi_rready  = rready_reg & ~core_port_hold;
  assign win_valid   = win_valid_reg & ~core_port_hold;

  // Scan inputs join the chains after synthesis, and every read is one beat
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, axi_rlast};

  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'd0;

  // Scan chains are stitched after synthesis, and every read is one beat,
  // so scan_in and axi_rlast have no load here.
  assign scan_out = '0;

endmodule
