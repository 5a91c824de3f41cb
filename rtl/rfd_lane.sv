// ============================================================================
// rfd_lane.sv  Decompression lane, one sub-block per cycle
// ============================================================================

module rfd_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Tile from dispatch and the tile buffer
  input  logic         start,
  input  logic [1:0]   start_seq,
  input  logic         start_err,
  input  logic [255:0] tile_data,

  // Register file write, entry known one cycle ahead
  output logic         wr_next_valid,
  output logic [3:0]   wr_next_entry,
  output logic         wr_err,
  output logic [159:0] wr_data
);

  // --------------------------------------------------------------------------
  // P parse and nibble align
  // --------------------------------------------------------------------------

  logic         sb_valid;
  logic [3:0]   sb_slot;
  logic [3:0]   sb_qp;
  logic [15:0]  sb_width;
  logic [15:0]  sb_dc;
  logic [211:0] sb_payload;
  logic         tile_err;

  rfd_lane_parse u_parse (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .start_seq  (start_seq),
    .start_err  (start_err),
    .tile_data  (tile_data),
    .sb_valid   (sb_valid),
    .sb_slot    (sb_slot),
    .sb_qp      (sb_qp),
    .sb_width   (sb_width),
    .sb_dc      (sb_dc),
    .sb_payload (sb_payload),
    .tile_err   (tile_err)
  );

  // --------------------------------------------------------------------------
  // U1 and U2 unpack
  // --------------------------------------------------------------------------

  logic              lvl_valid;
  logic [3:0]        lvl_slot;
  logic [3:0][5:0]   lvl_scale;
  logic [1:0]        lvl_shift;
  logic [15:0]       lvl_dc;
  logic [15:1][14:0] lvl_ac;

  rfd_lane_unpack u_unpack (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .sb_valid   (sb_valid),
    .sb_slot    (sb_slot),
    .sb_qp      (sb_qp),
    .sb_width   (sb_width),
    .sb_dc      (sb_dc),
    .sb_payload (sb_payload),
    .lvl_valid  (lvl_valid),
    .lvl_slot   (lvl_slot),
    .lvl_scale  (lvl_scale),
    .lvl_shift  (lvl_shift),
    .lvl_dc     (lvl_dc),
    .lvl_ac     (lvl_ac)
  );

  // --------------------------------------------------------------------------
  // Q dequantize
  // --------------------------------------------------------------------------

  logic              coef_valid;
  logic [3:0]        coef_slot;
  logic [3:0][2:0]   coef_shift;
  logic [20:0]       coef_dc;
  logic [15:1][19:0] coef_ac;

  rfd_lane_dequant u_dequant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lvl_valid  (lvl_valid),
    .lvl_slot   (lvl_slot),
    .lvl_scale  (lvl_scale),
    .lvl_shift  (lvl_shift),
    .lvl_dc     (lvl_dc),
    .lvl_ac     (lvl_ac),
    .coef_valid (coef_valid),
    .coef_slot  (coef_slot),
    .coef_shift (coef_shift),
    .coef_dc    (coef_dc),
    .coef_ac    (coef_ac)
  );

  // --------------------------------------------------------------------------
  // T1 and T2 inverse transform over three stages
  // --------------------------------------------------------------------------

  logic       row_valid;
  logic [3:0] row_entry;

  rfd_lane_idct u_idct (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_slot  (coef_slot),
    .coef_shift (coef_shift),
    .coef_dc    (coef_dc),
    .coef_ac    (coef_ac),
    .tile_err   (tile_err),
    .row_valid  (row_valid),
    .row_entry  (row_entry),
    .out_err    (wr_err),
    .out_sample (wr_data)
  );

  assign wr_next_valid = row_valid;
  assign wr_next_entry = row_entry;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The last sub-block of a tile is announced 11 cycles after the
  // tile-buffer read issue, one cycle after the tile register loads, is
  // written in the next cycle and can be read one cycle later, at the
  // 13-cycle limit.
  // A reset inside those ten cycles clears the pipeline, so such cycles are
  // not checked.
  always_ff @(posedge clk) begin
    if (!rst && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) && !$past(rst, 5)
        && !$past(rst, 6) && !$past(rst, 7) && !$past(rst, 8) && !$past(rst, 9) && !$past(rst, 10)) begin
      assert ($past(u_parse.load, 10) == (row_valid && row_entry[1:0] == 2'd3));
    end
  end

endmodule
