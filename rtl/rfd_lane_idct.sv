// ============================================================================
// rfd_lane_idct.sv  4x4 inverse transform and clip
// ============================================================================

module rfd_lane_idct (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              coef_valid,
  input  logic [3:0]        coef_slot,
  input  logic [3:0][2:0]   coef_shift,
  input  logic [20:0]       coef_dc,
  input  logic [15:1][19:0] coef_ac,
  input  logic              tile_err,

  output logic              row_valid,
  output logic [3:0]        row_entry,

  output logic              out_err,
  output logic [159:0]      out_sample
);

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
  // T1 row pass, first half
  // --------------------------------------------------------------------------

  // Shift by qp/6, one-hot
  function automatic logic [22:0] shifted(input logic [22:0] value, input logic [2:0] shift);
    return ({23{shift[0]}} & value) | ({23{shift[1]}} & (value << 1)) | ({23{shift[2]}} & (value << 2));
  endfunction

  logic [15:0][22:0] coef;
  logic [15:0][23:0] half_result;

  always_comb begin
    coef[0] = shifted(23'(signed'(coef_dc)), coef_shift[0]);
    for (int i = 1; i < 16; i++) begin
      coef[i] = shifted(23'(signed'(coef_ac[i])), coef_shift[i / 4]);
    end
  end

  // The rounding constant of the final (h + 32) >>> 6 is added to e0 and e1
  // of row 0. Every output of both passes takes exactly one of them with a
  // weight of 1, so the column pass needs no extra adder.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [23:0] d0;
      logic signed [23:0] d1;
      logic signed [23:0] d2;
      logic signed [23:0] d3;
      logic signed [23:0] bias;
      d0   = 24'(signed'(coef[4*r]));
      d1   = 24'(signed'(coef[4*r + 1]));
      d2   = 24'(signed'(coef[4*r + 2]));
      d3   = 24'(signed'(coef[4*r + 3]));
      bias = (r == 0) ? 24'sd32 : 24'sd0;
      half_result[4*r]     = d0 + d2 + bias;
      half_result[4*r + 1] = d0 - d2 + bias;
      half_result[4*r + 2] = (d1 >>> 1) - d3;
      half_result[4*r + 3] = d1 + (d3 >>> 1);
    end
  end

  logic              half_valid;
  logic              half_clk;
  logic [3:0]        half_slot;
  logic              half_err;
  logic [15:0][23:0] half_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= coef_valid;
    end
  end

  rfd_icg u_icg_half (
    .clk     (clk),
    .en      (coef_valid),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  // The tile error is final from the cycle after the tile's last parse, which
  // is no later than this stage for every sub-block of the tile, and the next
  // tile's last parse comes after this stage has taken sub-block 3.
  always_ff @(posedge half_clk) begin
    half_slot <= coef_slot;
    half_err  <= tile_err;
    half_data <= half_result;
  end

  // --------------------------------------------------------------------------
  // T1 row pass, second half
  // --------------------------------------------------------------------------

  logic [15:0][24:0] row_result;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [24:0] e0;
      logic signed [24:0] e1;
      logic signed [24:0] e2;
      logic signed [24:0] e3;
      e0 = 25'(signed'(half_data[4*r]));
      e1 = 25'(signed'(half_data[4*r + 1]));
      e2 = 25'(signed'(half_data[4*r + 2]));
      e3 = 25'(signed'(half_data[4*r + 3]));
      row_result[4*r]     = e0 + e3;
      row_result[4*r + 1] = e1 + e2;
      row_result[4*r + 2] = e1 - e2;
      row_result[4*r + 3] = e0 - e3;
    end
  end

  logic              row_clk;
  logic [3:0]        row_slot;
  logic              row_err;
  logic [15:0][24:0] row_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= half_valid;
    end
  end

  rfd_icg u_icg_row (
    .clk     (clk),
    .en      (half_valid),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_slot <= half_slot;
    row_err  <= half_err;
    row_data <= row_result;
  end

  assign row_entry = row_slot;

  // --------------------------------------------------------------------------
  // T2 column pass and clip
  // --------------------------------------------------------------------------

  logic [15:0][26:0] column_result;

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

  // The clip is split at the output register: the low ten bits, the sign and
  // an overflow flag are held, and the select follows the register, where the
  // register-file write has time to spare.
  logic [15:0][9:0] sample_low;
  logic [15:0]      sample_negative;
  logic [15:0]      sample_over;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sample_low[i]      = column_result[i][15:6];
      sample_negative[i] = column_result[i][26];
      sample_over[i]     = |column_result[i][25:16];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic             out_clk;
  logic [15:0][9:0] out_low;
  logic [15:0]      out_negative;
  logic [15:0]      out_over;

  rfd_icg u_icg_out (
    .clk     (clk),
    .en      (row_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_err      <= row_err;
    out_low      <= sample_low;
    out_negative <= sample_negative;
    out_over     <= sample_over;
  end

  // Clip to 0 to 1023
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (out_negative[i]) begin
        out_sample[10*i +: 10] = 10'd0;
      end else if (out_over[i]) begin
        out_sample[10*i +: 10] = 10'd1023;
      end else begin
        out_sample[10*i +: 10] = out_low[i];
      end
    end
  end

endmodule
