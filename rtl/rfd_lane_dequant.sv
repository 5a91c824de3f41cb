// ============================================================================
// rfd_lane_dequant.sv  Level scaling by quantizer
// ============================================================================

module rfd_lane_dequant (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              lvl_valid,
  input  logic [3:0]        lvl_slot,
  input  logic [3:0][5:0]   lvl_scale,
  input  logic [1:0]        lvl_shift,
  input  logic [15:0]       lvl_dc,
  input  logic [15:1][14:0] lvl_ac,

  output logic              coef_valid,
  output logic [3:0]        coef_slot,
  output logic [3:0][2:0]   coef_shift,
  output logic [20:0]       coef_dc,
  output logic [15:1][19:0] coef_ac
);

  // --------------------------------------------------------------------------
  // Level times SCALE
  // --------------------------------------------------------------------------

  // Three terms, each a one-hot choice of shift, added in one tree. The
  // product is exact in 21 bits for the DC level and 20 bits for the others.
  function automatic logic [20:0] scaled(input logic [15:0] level, input logic [5:0] select);
    logic [20:0] value;
    logic [20:0] term_a;
    logic [20:0] term_b;
    logic [20:0] term_c;
    value  = {{5{level[15]}}, level};
    term_a = ({21{select[5]}} & (value << 4)) | ({21{select[4]}} & (value << 3));
    term_b = ({21{select[3]}} & (value << 2)) | ({21{select[2]}} & (value << 1));
    term_c = ({21{select[1]}} & (value << 1)) | ({21{select[0]}} & value);
    return term_a + term_b + term_c;
  endfunction

  logic [20:0]       product_dc;
  logic [15:1][19:0] product_ac;

  always_comb begin
    product_dc = scaled(lvl_dc, lvl_scale[0]);
    for (int i = 1; i < 16; i++) begin
      product_ac[i] = 20'(scaled({lvl_ac[i][14], lvl_ac[i]}, lvl_scale[i / 4]));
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

  // The shift is held one-hot, one copy per coefficient row, for the row
  // transform's select.
  always_ff @(posedge coef_clk) begin
    coef_slot  <= lvl_slot;
    coef_shift <= {4{3'b001 << lvl_shift}};
    coef_dc    <= product_dc;
    coef_ac    <= product_ac;
  end

endmodule
