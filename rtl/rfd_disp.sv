// ============================================================================
// rfd_disp.sv  Tile dispatch to lanes with window credits
// ============================================================================

module rfd_disp
  import rfd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Head of the landed tiles
  input  logic             head_valid,
  input  logic             head_err,
  input  tile_meta_t       head_meta,
  output logic             head_pop,

  // Lane start, data follows from the tile buffer one cycle later
  output logic [LANES-1:0] lane_start,
  output logic [1:0]       lane_seq,
  output logic             lane_err,

  // Window leaving the output buffer
  input  logic             credit_return,

  // Window descriptor, presented in the cycle that the aligner reads
  output logic             desc_valid,
  output logic [3:0]       desc_slot,
  output logic [7:0]       desc_tag,
  output logic             desc_last
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DELAY     = 13;

  // --------------------------------------------------------------------------
  // Lane availability
  // --------------------------------------------------------------------------

  // A lane parses for four cycles from the cycle after its tile lands, so it
  // can start a new tile four cycles after its previous start.
  logic [LANE_BITS-1:0]   lane_next;
  logic [LANES-1:0][1:0]  lane_busy;
  logic                   lane_free;

  always_comb begin
    lane_free = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_next == LANE_BITS'(l)) begin
        lane_free = lane_busy[l] == 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [6:0] credits;
  logic       credit_ok;
  logic       credit_take;
  logic [6:0] credits_next;

  assign credit_take = head_pop && head_meta.done;

  always_comb begin
    credits_next = credits;
    if (credit_take && !credit_return) begin
      credits_next = credits - 7'd1;
    end else if (!credit_take && credit_return) begin
      credits_next = credits + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits   <= 7'(WIN_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits   <= credits_next;
      credit_ok <= credits_next != 7'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------

  logic [1:0] seq;

  assign head_pop = head_valid && lane_free && (credit_ok || !head_meta.done);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_start[l] = head_pop && lane_next == LANE_BITS'(l);
    end
  end

  assign lane_seq = seq;
  assign lane_err = head_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq       <= '0;
      lane_next <= '0;
      lane_busy <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_start[l]) begin
          lane_busy[l] <= 2'd3;
        end else if (lane_busy[l] != 2'd0) begin
          lane_busy[l] <= lane_busy[l] - 2'd1;
        end
      end
      if (head_pop) begin
        seq <= seq + 2'd1;
        if (lane_next == LANE_BITS'(LANES - 1)) begin
          lane_next <= '0;
        end else begin
          lane_next <= lane_next + LANE_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window descriptor
  // --------------------------------------------------------------------------

  // First sub-block of the window, as a register-file entry. An offset
  // window starts in the previous tile.
  logic [3:0] first_slot;

  always_comb begin
    if (head_meta.offset == 2'd0) begin
      first_slot = {seq, 2'd0};
    end else begin
      first_slot = {seq - 2'd1, head_meta.offset};
    end
  end

  logic [DELAY-1:0]       delay_valid;
  logic [DELAY-1:0][3:0]  delay_slot;
  logic [DELAY-1:0][7:0]  delay_tag;
  logic [DELAY-1:0]       delay_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], credit_take};
    end
  end

  always_ff @(posedge clk) begin
    delay_slot <= {delay_slot[DELAY-2:0], first_slot};
    delay_tag  <= {delay_tag[DELAY-2:0], head_meta.tag};
    delay_last <= {delay_last[DELAY-2:0], head_meta.last};
  end

  assign desc_valid = delay_valid[DELAY-1];
  assign desc_slot  = delay_slot[DELAY-1];
  assign desc_tag   = delay_tag[DELAY-1];
  assign desc_last  = delay_last[DELAY-1];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= 7'(WIN_DEPTH));
      assert (!(credit_take && !credit_return && credits == 7'd0));
      assert (!(credit_return && !credit_take && credits == 7'(WIN_DEPTH)));
    end
  end

endmodule
