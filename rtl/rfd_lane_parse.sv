// ============================================================================
// rfd_lane_parse.sv  Tile register and sub-block header parse
// ============================================================================

module rfd_lane_parse (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_seq,
  input  logic         start_err,
  input  logic [255:0] tile_data,

  output logic         sb_valid,
  output logic [3:0]   sb_slot,
  output logic [3:0]   sb_qp,
  output logic [15:0]  sb_width,
  output logic [15:0]  sb_dc,
  output logic [211:0] sb_payload,
  output logic         tile_err
);

  // --------------------------------------------------------------------------
  // Tile capture
  // --------------------------------------------------------------------------

  logic         load;
  logic [1:0]   load_seq;
  logic         load_err;
  logic         tile_clk;
  logic [255:0] tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_seq <= start_seq;
      load_err <= start_err;
    end
  end

  rfd_icg u_icg_tile (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile <= tile_data;
  end

  // --------------------------------------------------------------------------
  // Candidate next pointers
  // --------------------------------------------------------------------------

  // The tile register is stable for all four parses, so the add and the
  // compares are done for every nibble position and the loop only selects.
  logic [263:0] tile_padded;
  logic [9:0]   candidate [64];

  assign tile_padded = {8'd0, tile};

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic [5:0] length;
      logic [6:0] next;
      length = tile_padded[4*k +: 6];
      next   = 7'(k) + {1'b0, length};
      candidate[k] = {next,
                      length > 6'd16,
                      length < 6'd14,
                      (length < 6'd10) || (next > 7'd64)};
    end
  end

  // --------------------------------------------------------------------------
  // Parse loop
  // --------------------------------------------------------------------------

  logic       active;
  logic [1:0] count;
  logic [6:0] pointer;
  logic [6:0] pointer_copy;
  logic [3:0] qp;
  logic       err_acc;
  logic [1:0] seq;

  logic [9:0] chosen;
  logic [6:0] pointer_next;
  logic       len_long;
  logic       len_short;
  logic       len_bad;
  logic [3:0] qp_next;

  assign chosen = candidate[pointer[5:0]];

  // A pointer at or past nibble 64 reads LEN = 0, so it stays put.
  always_comb begin
    if (pointer[6]) begin
      pointer_next = pointer;
      len_long     = 1'b0;
      len_short    = 1'b1;
      len_bad      = 1'b1;
    end else begin
      pointer_next = chosen[9:3];
      len_long     = chosen[2];
      len_short    = chosen[1];
      len_bad      = chosen[0];
    end
  end

  always_comb begin
    qp_next = qp;
    if (len_long && qp != 4'd15) begin
      qp_next = qp + 4'd1;
    end else if (len_short && qp != 4'd0) begin
      qp_next = qp - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count  <= 2'd0;
    end else if (load) begin
      active <= 1'b1;
      count  <= 2'd0;
    end else if (active) begin
      active <= count != 2'd3;
      count  <= count + 2'd1;
    end
  end

  // The copy drives the nibble shifter so that the loop register sees only
  // the candidate select as load.
  always_ff @(posedge clk) begin
    if (load) begin
      pointer      <= 7'd1;
      pointer_copy <= 7'd1;
      qp           <= tile_data[3:0];
      err_acc      <= load_err;
      seq          <= load_seq;
    end else if (active) begin
      pointer      <= pointer_next;
      pointer_copy <= pointer_next;
      qp           <= qp_next;
      err_acc      <= err_acc | len_bad;
    end
  end

  // Final tile error
  always_ff @(posedge clk) begin
    if (active && count == 2'd3) begin
      tile_err <= err_acc | len_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Nibble align of the sub-block
  // --------------------------------------------------------------------------

  // A sub-block starts at nibble 1 or later, so its bits from 252 up always
  // lie past the end of the tile and are not kept.
  logic [255:0] stage [7];
  logic [243:0] aligned;

  always_comb begin
    stage[0] = tile;
    for (int s = 0; s < 6; s++) begin
      stage[s+1] = pointer_copy[s] ? (stage[s] >> (4 << s)) : stage[s];
    end
  end

  assign aligned = pointer_copy[6] ? '0 : {stage[6][251:40], stage[6][39:24], stage[6][21:6]};

  // --------------------------------------------------------------------------
  // Sub-block register
  // --------------------------------------------------------------------------

  logic sb_clk;

  rfd_icg u_icg_sb (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (sb_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= active;
    end
  end

  always_ff @(posedge sb_clk) begin
    sb_slot    <= {seq, count};
    sb_qp      <= qp;
    sb_payload <= aligned[243:32];
    sb_dc      <= aligned[31:16];
    sb_width   <= aligned[15:0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A new tile may land only in the cycle of the previous tile's last parse.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load && active && count != 2'd3));
    end
  end

endmodule
