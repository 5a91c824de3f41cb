// ============================================================================
// rfd_lane_dequant.sv  Level scaling by quantizer
// ============================================================================

module rfd_lane_dequant (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              lvl_valid,
  input  logic [4:0]        lvl_slot,
  input  logic [10:0]       lvl_terms,
  input  logic [15:0]       lvl_dc,
  input  logic [15:1][14:0] lvl_ac,

  output logic              coef_valid,
  output logic [4:0]        coef_slot,
  output logic [15:0][22:0] coef
);

  // --------------------------------------------------------------------------
  // Shift-and-add scaling
  // --------------------------------------------------------------------------

  function automatic logic [22:0] scaled(input logic [15:0] level, input logic [10:0] terms, input logic [22:0] bias);
    logic [22:0] value;
    logic [22:0] term_a;
    logic [22:0] term_b;
    logic [22:0] term_c;
    value  = {{7{level[15]}}, level};
    term_a = '0;
    term_b = '0;
    term_c = '0;
    for (int i = 0; i < 3; i++) begin
      term_a = term_a | ({23{terms[8+i]}} & (value << (3 + i)));
    end
    for (int i = 0; i < 4; i++) begin
      term_b = term_b | ({23{terms[4+i]}} & (value << (1 + i)));
      term_c = term_c | ({23{terms[i]}} & (value << i));
    end
    return term_a + term_b + term_c + bias;
  endfunction

  // The rounding constant of the final (h + 32) >>> 6 is added to the DC
  // coefficient here. Every output of both passes takes the DC input with a
  // weight of exactly 1, so the sum is unchanged and the column pass saves an adder.
  logic [15:0][22:0] product;

  always_comb begin
    product[0] = scaled(lvl_dc, lvl_terms, 23'd32);
    for (int i = 1; i < 16; i++) begin
      product[i] = scaled({lvl_ac[i][14], lvl_ac[i]}, lvl_terms, 23'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient register
  // --------------------------------------------------------------------------

  logic coef_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= lvl_valid;
    end
  end

  rfd_icg u_icg_coef (
    .clk     (clk),
    .en      (lvl_valid),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_slot <= lvl_slot;
    coef      <= product;
  end

endmodule
