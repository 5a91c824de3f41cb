// ============================================================================
// rfd_lane_unpack.sv  Group align and level split
// ============================================================================

module rfd_lane_unpack (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              sb_valid,
  input  logic [3:0]        sb_slot,
  input  logic [3:0]        sb_qp,
  input  logic [15:0]       sb_width,
  input  logic [15:0]       sb_dc,
  input  logic [211:0]      sb_payload,

  output logic              lvl_valid,
  output logic [3:0]        lvl_slot,
  output logic [3:0][5:0]   lvl_scale,
  output logic [1:0]        lvl_shift,
  output logic [15:0]       lvl_dc,
  output logic [15:1][14:0] lvl_ac
);

  // --------------------------------------------------------------------------
  // U1 group offsets
  // --------------------------------------------------------------------------

  logic [3:0] width [4];
  logic [5:0] offset1;
  logic [6:0] offset2;
  logic [7:0] offset3;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      width[g] = sb_width[4*g +: 4];
    end
  end

  assign offset1 = {2'd0, width[0]} + {1'b0, width[0], 1'b0};
  assign offset2 = {1'b0, offset1} + {1'b0, width[1], 2'b00};
  assign offset3 = {1'b0, offset2} + {2'b00, width[2], 2'b00};

  // --------------------------------------------------------------------------
  // U1 group shifters
  // --------------------------------------------------------------------------

  // Stages go from the low offset bit up, so each stage waits only for the
  // offset bit that it uses and the shift overlaps the offset carry.
  function automatic logic [59:0] field_at(input logic [211:0] bits, input logic [7:0] amount);
    logic [211:0] value;
    value = bits;
    for (int s = 0; s < 8; s++) begin
      if (amount[s]) begin
        value = value >> (1 << s);
      end
    end
    return value[59:0];
  endfunction

  logic [44:0] group0;
  logic [59:0] group1;
  logic [59:0] group2;
  logic [59:0] group3;

  assign group0 = sb_payload[44:0];
  assign group1 = field_at({107'd0, sb_payload[104:0]}, {2'b00, offset1});
  assign group2 = field_at({47'd0, sb_payload[164:0]}, {1'b0, offset2});
  assign group3 = field_at(sb_payload, offset3);

  // --------------------------------------------------------------------------
  // U1 register
  // --------------------------------------------------------------------------

  logic        grp_valid;
  logic        grp_clk;
  logic [3:0]  grp_slot;
  logic [3:0]  grp_qp;
  logic [15:0] grp_width;
  logic [15:0] grp_dc;
  logic [44:0] grp_field0;
  logic [59:0] grp_field1;
  logic [59:0] grp_field2;
  logic [59:0] grp_field3;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= sb_valid;
    end
  end

  rfd_icg u_icg_grp (
    .clk     (clk),
    .en      (sb_valid),
    .test_en (scan_en),
    .gclk    (grp_clk)
  );

  always_ff @(posedge grp_clk) begin
    grp_slot   <= sb_slot;
    grp_qp     <= sb_qp;
    grp_width  <= sb_width;
    grp_dc     <= sb_dc;
    grp_field0 <= group0;
    grp_field1 <= group1;
    grp_field2 <= group2;
    grp_field3 <= group3;
  end

  // --------------------------------------------------------------------------
  // U2 level split
  // --------------------------------------------------------------------------

  // Level k of a group of width w sits at bit k*w. Each width is decoded to
  // one-hot and the candidates are OR-ed, which keeps the select flat.
  function automatic logic [14:0] level_at(input logic [59:0] field, input logic [3:0] size, input int k);
    logic [15:0] size_hot;
    logic [14:0] raw;
    logic        sign;
    logic [14:0] result;
    size_hot = 16'd1 << size;
    raw      = '0;
    sign     = 1'b0;
    for (int w = 1; w < 16; w++) begin
      raw  = raw | ({15{size_hot[w]}} & field[k*w +: 15]);
      sign = sign | (size_hot[w] & field[k*w + w - 1]);
    end
    for (int i = 0; i < 15; i++) begin
      result[i] = (size > 4'(i)) ? raw[i] : sign;
    end
    return result;
  endfunction

  // Scan position to raster index 4*row + column
  localparam int RASTER [16] = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};

  logic [14:0] scan_level [16];

  always_comb begin
    scan_level[0] = '0;
    for (int k = 0; k < 3; k++) begin
      scan_level[1+k] = level_at({15'd0, grp_field0}, grp_width[3:0], k);
    end
    for (int k = 0; k < 4; k++) begin
      scan_level[4+k]  = level_at(grp_field1, grp_width[7:4], k);
      scan_level[8+k]  = level_at(grp_field2, grp_width[11:8], k);
      scan_level[12+k] = level_at(grp_field3, grp_width[15:12], k);
    end
  end

  // --------------------------------------------------------------------------
  // U2 scale select
  // --------------------------------------------------------------------------

  // SCALE[qp mod 6] is the sum of three power-of-two terms: 10 = 8+2,
  // 11 = 8+2+1, 13 = 8+4+1, 14 = 8+4+2, 16 and 18 = 16+2. The selects are
  // one-hot {16, 8, 4, 2, 2, 1} per term and are registered once per
  // coefficient row to keep their fan-out low. The shift by qp/6 is applied
  // after the product, in the row transform.
  function automatic logic [5:0] scale_select(input logic [3:0] qp);
    int m;
    m = int'(qp) % 6;
    case (m)
      0:       return 6'b01_0_1_0_0;
      1:       return 6'b01_0_1_0_1;
      2:       return 6'b01_1_0_0_1;
      3:       return 6'b01_1_0_1_0;
      4:       return 6'b10_0_0_0_0;
      default: return 6'b10_0_1_0_0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // U2 register
  // --------------------------------------------------------------------------

  logic lvl_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_valid <= 1'b0;
    end else begin
      lvl_valid <= grp_valid;
    end
  end

  rfd_icg u_icg_lvl (
    .clk     (clk),
    .en      (grp_valid),
    .test_en (scan_en),
    .gclk    (lvl_clk)
  );

  always_ff @(posedge lvl_clk) begin
    lvl_slot  <= grp_slot;
    lvl_scale <= {4{scale_select(grp_qp)}};
    lvl_shift <= 2'(int'(grp_qp) / 6);
    lvl_dc    <= grp_dc;
    for (int p = 1; p < 16; p++) begin
      lvl_ac[RASTER[p]] <= scan_level[p];
    end
  end

endmodule
