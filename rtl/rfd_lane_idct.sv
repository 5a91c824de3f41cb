// ============================================================================
// rfd_lane_idct.sv  4x4 inverse transform and clip
// ============================================================================

module rfd_lane_idct (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              coef_valid,
  input  logic [4:0]        coef_slot,
  input  logic [15:0][22:0] coef,
  input  logic              tile_err,

  output logic              row_valid,
  output logic [3:0]        row_entry,

  output logic              out_valid,
  output logic [4:0]        out_slot,
  output logic              out_err,
  output logic [159:0]      out_sample
);

  // --------------------------------------------------------------------------
  // 1-D inverse, row width
  // --------------------------------------------------------------------------

  function automatic logic [3:0][24:0] inverse_row(input logic [3:0][22:0] d);
    logic signed [23:0] e0;
    logic signed [23:0] e1;
    logic signed [23:0] e2;
    logic signed [23:0] e3;
    logic signed [24:0] f [4];
    e0 = 24'(signed'(d[0])) + 24'(signed'(d[2]));
    e1 = 24'(signed'(d[0])) - 24'(signed'(d[2]));
    e2 = 24'(signed'(d[1]) >>> 1) - 24'(signed'(d[3]));
    e3 = 24'(signed'(d[1])) + 24'(signed'(d[3]) >>> 1);
    f[0] = 25'(e0) + 25'(e3);
    f[1] = 25'(e1) + 25'(e2);
    f[2] = 25'(e1) - 25'(e2);
    f[3] = 25'(e0) - 25'(e3);
    return {f[3], f[2], f[1], f[0]};
  endfunction

  // --------------------------------------------------------------------------
  // 1-D inverse, column width
  // --------------------------------------------------------------------------

  function automatic logic [3:0][26:0] inverse_column(input logic [3:0][24:0] d);
    logic signed [25:0] e0;
    logic signed [25:0] e1;
    logic signed [25:0] e2;
    logic signed [25:0] e3;
    logic signed [26:0] f [4];
    e0 = 26'(signed'(d[0])) + 26'(signed'(d[2]));
    e1 = 26'(signed'(d[0])) - 26'(signed'(d[2]));
    e2 = 26'(signed'(d[1]) >>> 1) - 26'(signed'(d[3]));
    e3 = 26'(signed'(d[1])) + 26'(signed'(d[3]) >>> 1);
    f[0] = 27'(e0) + 27'(e3);
    f[1] = 27'(e1) + 27'(e2);
    f[2] = 27'(e1) - 27'(e2);
    f[3] = 27'(e0) - 27'(e3);
    return {f[3], f[2], f[1], f[0]};
  endfunction

  // --------------------------------------------------------------------------
  // T1 row pass
  // --------------------------------------------------------------------------

  logic [15:0][24:0] row_result;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_result[4*r +: 4] = inverse_row(coef[4*r +: 4]);
    end
  end

  logic              row_clk;
  logic [4:0]        row_slot;
  logic              row_err;
  logic [15:0][24:0] row_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= coef_valid;
    end
  end

  rfd_icg u_icg_row (
    .clk     (clk),
    .en      (coef_valid),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  // The tile error is final from the cycle after the tile's last parse, which
  // is no later than this stage for every sub-block of the tile.
  always_ff @(posedge row_clk) begin
    row_slot <= coef_slot;
    row_err  <= tile_err;
    row_data <= row_result;
  end

  assign row_entry = row_slot[3:0];

  // --------------------------------------------------------------------------
  // T2 column pass and clip
  // --------------------------------------------------------------------------

  logic [15:0][26:0] column_result;
  logic [159:0]      clipped;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0][24:0] column_in;
      logic [3:0][26:0] column_out;
      for (int r = 0; r < 4; r++) begin
        column_in[r] = row_data[4*r + c];
      end
      column_out = inverse_column(column_in);
      for (int r = 0; r < 4; r++) begin
        column_result[4*r + c] = column_out[r];
      end
    end
  end

  // Rounding bias is already in the DC coefficient, so only the shift is left.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [20:0] h;
      h = column_result[i][26:6];
      if (h[20]) begin
        clipped[10*i +: 10] = 10'd0;
      end else if (|h[19:10]) begin
        clipped[10*i +: 10] = 10'd1023;
      end else begin
        clipped[10*i +: 10] = h[9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid;
    end
  end

  rfd_icg u_icg_out (
    .clk     (clk),
    .en      (row_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot   <= row_slot;
    out_err    <= row_err;
    out_sample <= clipped;
  end

endmodule
