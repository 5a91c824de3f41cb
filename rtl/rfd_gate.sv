// ============================================================================
// rfd_gate.sv  Request queue, watermark release and tile expansion
// ============================================================================

module rfd_gate
  import rfd_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // MC request pins
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [3:0]       req_pic,
  input  logic             req_gen,
  input  logic [1:0]       req_core,
  input  logic [1:0]       req_plane,
  input  logic [10:0]      req_x,
  input  logic [10:0]      req_y,
  input  logic [2:0]       req_w,
  input  logic [3:0]       req_h,
  input  logic [7:0]       req_tag,

  // Configuration
  input  logic             accept_open,
  output logic             idle,
  input  logic [3:0][27:0] base,
  input  logic [23:0]      pitch,
  input  logic [23:0]      cb_offset,
  input  logic [23:0]      cr_offset,
  input  logic [11:0]      luma_stride,
  input  logic [11:0]      chroma_stride,
  input  logic [7:0]       delay,

  // Watermark table
  output logic [5:0]       wm_index_a,
  input  logic [14:0]      wm_entry_a,
  output logic [5:0]       wm_index_b,
  input  logic [14:0]      wm_entry_b,

  // Tiles to fetch
  output logic             tile_valid,
  output logic [34:0]      tile_addr,
  output tile_meta_t       tile_meta,
  input  logic             tile_credit
);

  localparam int DEPTH       = 16;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [3:0]  pic;
    logic        gen;
    logic [1:0]  core;
    logic [1:0]  plane;
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  w;
    logic [3:0]  h;
    logic [7:0]  tag;
  } pin_request_t;

  typedef struct packed {
    logic [3:0]  pic;
    logic        gen;
    logic [1:0]  core;
    logic [1:0]  plane;
    logic [10:0] x;
    logic [2:0]  w;
    logic [3:0]  h;
    logic [7:0]  tag;
  } row_request_t;

  typedef struct packed {
    logic [3:0]  pic;
    logic        gen;
    logic [1:0]  core;
    logic [1:0]  plane;
    logic [10:0] x;
    logic [2:0]  w;
    logic [3:0]  h;
    logic [7:0]  tag;
    logic [14:0] threshold;
    logic [22:0] row_base;
  } request_t;

  function automatic logic [69:0] carry_save(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] sum;
    logic [34:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
    return {sum, carry};
  endfunction

  function automatic logic release_rule(input logic [14:0] entry, input logic gen, input logic [14:0] threshold);
    return entry[14] & (entry[13] == gen) & ((entry[12:0] == 13'h1FFF) | ({2'b00, entry[12:0]} >= threshold));
  endfunction

  logic fifo_pop;

  // --------------------------------------------------------------------------
  // Pin registers and ready
  // --------------------------------------------------------------------------

  // Ready counts every request from the pins to the queue and sees queue
  // pops two cycles late. It falls at DEPTH - 2 to leave room for the
  // request accepted in the cycle that it falls.
  logic         push;
  pin_request_t pin_request;
  logic [4:0]   used;
  logic [4:0]   used_next;
  logic [1:0]   pop_return;

  assign used_next = used + 5'(push) - 5'(pop_return[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      push       <= 1'b0;
      req_ready  <= 1'b0;
      used       <= 5'd0;
      pop_return <= 2'd0;
    end else begin
      push       <= req_valid & req_ready;
      req_ready  <= accept_open & (used_next <= 5'(DEPTH - 2));
      used       <= used_next;
      pop_return <= {pop_return[0], fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    pin_request <= '{pic:   req_pic,
                     gen:   req_gen,
                     core:  req_core,
                     plane: req_plane,
                     x:     req_x,
                     y:     req_y,
                     w:     req_w,
                     h:     req_h,
                     tag:   req_tag};
  end

  // --------------------------------------------------------------------------
  // Transport stage 1: row products and row span
  // --------------------------------------------------------------------------

  logic         t1_valid;
  row_request_t t1_request;
  logic [11:0]  t1_rows_end;
  logic [16:0]  t1_product_low;
  logic [16:0]  t1_product_high;
  logic [DEPTH-1:0] write_slot;
  logic [11:0]  pin_stride;

  assign pin_stride = (pin_request.plane == 2'd0) ? luma_stride : chroma_stride;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid   <= 1'b0;
      write_slot <= DEPTH'(1);
    end else begin
      t1_valid <= push;
      if (t1_valid)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    t1_request      <= '{pic:   pin_request.pic,
                         gen:   pin_request.gen,
                         core:  pin_request.core,
                         plane: pin_request.plane,
                         x:     pin_request.x,
                         w:     pin_request.w,
                         h:     pin_request.h,
                         tag:   pin_request.tag};
    t1_rows_end     <= 12'(pin_request.y) + 12'(pin_request.h) + 12'd1;
    t1_product_low  <= 17'(pin_request.y) * 17'(pin_stride[5:0]);
    t1_product_high <= 17'(pin_request.y) * 17'(pin_stride[11:6]);
  end

  // --------------------------------------------------------------------------
  // Transport stage 2: release threshold and row base
  // --------------------------------------------------------------------------

  // The threshold is last luma row + 1 + DELAY in 15 bits, so the release
  // test needs no subtraction and cannot wrap.
  logic             t2_valid;
  logic [DEPTH-1:0] t2_write;
  request_t         t2_request;
  logic [14:0]      t1_threshold;

  assign t1_threshold = (t1_request.plane == 2'd0) ? {1'b0, t1_rows_end, 2'b00} + 15'(delay)
                                                   : {t1_rows_end, 3'b000} + 15'(delay);

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_write <= '0;
    end else begin
      t2_valid <= t1_valid;
      t2_write <= t1_valid ? write_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    t2_request <= '{pic:       t1_request.pic,
                    gen:       t1_request.gen,
                    core:      t1_request.core,
                    plane:     t1_request.plane,
                    x:         t1_request.x,
                    w:         t1_request.w,
                    h:         t1_request.h,
                    tag:       t1_request.tag,
                    threshold: t1_threshold,
                    row_base:  23'(t1_product_low) + {t1_product_high, 6'd0}};
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  request_t    fifo_entry [DEPTH];
  logic [4:0]  fifo_count;
  logic [3:0]  read_ptr;
  logic        a_free;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     entry_clk;
    request_t entry;

    rfd_icg u_icg (
      .clk     (clk),
      .en      (t2_write[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= t2_request;
    end

    assign fifo_entry[i] = entry;
  end

  assign fifo_pop = (fifo_count != 5'd0) & a_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 5'd0;
      read_ptr   <= 4'd0;
    end else begin
      fifo_count <= fifo_count + 5'(t2_valid) - 5'(fifo_pop);
      if (fifo_pop)
        read_ptr <= read_ptr + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: request constant in carry-save form
  // --------------------------------------------------------------------------

  logic        a_valid;
  request_t    a_request;
  logic        a_to_b;
  logic [34:0] a_operand [8];
  logic [23:0] a_plane_offset;
  logic [69:0] a_level1_0;
  logic [69:0] a_level1_1;
  logic [69:0] a_level2_0;
  logic [69:0] a_level2_1;
  logic [69:0] a_level3;
  logic [69:0] a_level4;
  logic [3:0]  a_last_col;

  assign a_free = ~a_valid | a_to_b;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= fifo_pop | (a_valid & ~a_to_b);
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      a_request <= fifo_entry[read_ptr];
  end

  always_comb begin
    case (a_request.plane)
      2'd0:    a_plane_offset = 24'd0;
      2'd1:    a_plane_offset = cb_offset;
      default: a_plane_offset = cr_offset;
    endcase
  end

  // BASE * 4096 + 32 * (s * PITCH + OFFSET + y * STRIDE + t), in 32-byte units
  assign a_operand[0] = {base[a_request.core], 7'd0};
  assign a_operand[1] = a_request.pic[0] ? {11'd0, pitch}       : 35'd0;
  assign a_operand[2] = a_request.pic[1] ? {10'd0, pitch, 1'b0} : 35'd0;
  assign a_operand[3] = a_request.pic[2] ? {9'd0, pitch, 2'b0}  : 35'd0;
  assign a_operand[4] = a_request.pic[3] ? {8'd0, pitch, 3'b0}  : 35'd0;
  assign a_operand[5] = {11'd0, a_plane_offset};
  assign a_operand[6] = {12'd0, a_request.row_base};
  assign a_operand[7] = {26'd0, a_request.x[10:2]};

  assign a_level1_0 = carry_save(a_operand[0], a_operand[1], a_operand[2]);
  assign a_level1_1 = carry_save(a_operand[3], a_operand[4], a_operand[5]);
  assign a_level2_0 = carry_save(a_level1_0[69:35], a_level1_0[34:0], a_level1_1[69:35]);
  assign a_level2_1 = carry_save(a_level1_1[34:0], a_operand[6], a_operand[7]);
  assign a_level3   = carry_save(a_level2_0[69:35], a_level2_0[34:0], a_level2_1[69:35]);
  assign a_level4   = carry_save(a_level3[69:35], a_level3[34:0], a_level2_1[34:0]);

  assign a_last_col = {1'b0, a_request.w} + 4'(a_request.x[1:0] != 2'd0);

  assign wm_index_a = {a_request.core, a_request.pic};

  // --------------------------------------------------------------------------
  // Stage B: head of line, release test
  // --------------------------------------------------------------------------

  // The release rule of the request in B is evaluated every cycle on the
  // second read port, and on the first for the request moving in, so the
  // test never runs on a stale entry. The rule is registered, which keeps the
  // table read and the compare off the release path into stage X.
  logic        b_valid;
  logic [3:0]  b_pic;
  logic        b_gen;
  logic [1:0]  b_core;
  logic        b_chroma;
  logic [1:0]  b_offset;
  logic [3:0]  b_last_col;
  logic [3:0]  b_h;
  logic [7:0]  b_tag;
  logic [14:0] b_threshold;
  logic [34:0] b_addr_sum;
  logic [34:0] b_addr_carry;
  logic        b_rule;
  logic        release_now;
  logic        x_ready;

  assign wm_index_b = {b_core, b_pic};

  assign release_now = b_valid & b_rule & x_ready;
  assign a_to_b      = a_valid & (~b_valid | release_now);

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_to_b | (b_valid & ~release_now);
  end

  always_ff @(posedge clk) begin
    if (a_to_b) begin
      b_pic        <= a_request.pic;
      b_gen        <= a_request.gen;
      b_core       <= a_request.core;
      b_chroma     <= (a_request.plane != 2'd0);
      b_offset     <= a_request.x[1:0];
      b_last_col   <= a_last_col;
      b_h          <= a_request.h;
      b_tag        <= a_request.tag;
      b_threshold  <= a_request.threshold;
      b_addr_sum   <= a_level4[69:35];
      b_addr_carry <= a_level4[34:0];
      b_rule       <= release_rule(wm_entry_a, a_request.gen, a_request.threshold);
    end else begin
      b_rule <= release_rule(wm_entry_b, b_gen, b_threshold);
    end
  end

  // --------------------------------------------------------------------------
  // Stage X: expansion into tiles
  // --------------------------------------------------------------------------

  logic                   x_valid;
  logic [34:0]            x_row_addr;
  logic [3:0]             x_col;
  logic [3:0]             x_row;
  logic [3:0]             x_last_col;
  logic [3:0]             x_h;
  logic [1:0]             x_offset;
  logic [7:0]             x_tag;
  logic                   x_chroma;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_ok;
  logic                   emit;
  logic                   x_col_end;
  logic                   x_row_end;
  logic [11:0]            x_stride;

  // The end-of-column and end-of-row flags and the credit test are kept in
  // registers, so that release_now needs no compare.
  assign emit         = x_valid & credit_ok;
  assign x_ready      = ~x_valid | (emit & x_col_end & x_row_end);
  assign x_stride     = x_chroma ? chroma_stride : luma_stride;
  assign credits_next = credits - CREDIT_BITS'(emit) + CREDIT_BITS'(tile_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid   <= 1'b0;
      credits   <= CREDIT_BITS'(CREDITS);
      credit_ok <= 1'b1;
    end else begin
      x_valid   <= release_now | (x_valid & ~(emit & x_col_end & x_row_end));
      credits   <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      x_row_addr <= b_addr_sum + b_addr_carry;
      x_col      <= 4'd0;
      x_row      <= 4'd0;
      x_col_end  <= b_last_col == 4'd0;
      x_row_end  <= b_h == 4'd0;
      x_last_col <= b_last_col;
      x_h        <= b_h;
      x_offset   <= b_offset;
      x_tag      <= b_tag;
      x_chroma   <= b_chroma;
    end else if (emit) begin
      if (x_col_end) begin
        x_col      <= 4'd0;
        x_row      <= x_row + 4'd1;
        x_col_end  <= x_last_col == 4'd0;
        x_row_end  <= x_row + 4'd1 == x_h;
        x_row_addr <= x_row_addr + 35'(x_stride);
      end else begin
        x_col     <= x_col + 4'd1;
        x_col_end <= x_col + 4'd1 == x_last_col;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address stage S1 and output to fetch
  // --------------------------------------------------------------------------

  logic        s1_valid;
  logic [12:0] s1_low;
  logic [22:0] s1_high;
  tile_meta_t  s1_meta;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      s1_low       <= {1'b0, x_row_addr[11:0]} + 13'(x_col);
      s1_high      <= x_row_addr[34:12];
      s1_meta.done   <= (x_offset == 2'd0) | (x_col != 4'd0);
      s1_meta.offset <= x_offset;
      s1_meta.tag    <= x_tag;
      s1_meta.last   <= x_col_end & x_row_end;
    end
  end

  assign tile_valid = s1_valid;
  assign tile_addr  = {s1_high + 23'(s1_low[12]), s1_low[11:0]};
  assign tile_meta  = s1_meta;

  // --------------------------------------------------------------------------
  // Drain status for a commit
  // --------------------------------------------------------------------------

  assign idle = ~push & ~t1_valid & ~t2_valid & (fifo_count == 5'd0)
              & ~a_valid & ~b_valid & ~x_valid & ~s1_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The row and the table entry are taken one cycle back, in the stage that
  // still holds them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (t1_valid)
        assert (int'(t1_threshold) == ((t1_request.plane == 2'd0)
                ? 4 * (int'($past(pin_request.y)) + int'(t1_request.h)) + 3 + 1 + int'(delay)
                : 8 * (int'($past(pin_request.y)) + int'(t1_request.h)) + 7 + 1 + int'(delay)))
          else $error("release threshold differs from the last row rule");
      if (release_now)
        assert (!$past(a_to_b) || $past(wm_entry_a[14]) && ($past(wm_entry_a[13]) == b_gen)
                && (($past(wm_entry_a[12:0]) == 13'h1FFF) || (int'($past(wm_entry_a[12:0])) >= int'(b_threshold))))
          else $error("request released before its watermark rule holds");
      if (release_now)
        assert ($past(a_to_b) || $past(wm_entry_b[14]) && ($past(wm_entry_b[13]) == b_gen)
                && (($past(wm_entry_b[12:0]) == 13'h1FFF) || (int'($past(wm_entry_b[12:0])) >= int'(b_threshold))))
          else $error("request released before its watermark rule holds");
      if (t2_valid)
        assert ((fifo_count < 5'(DEPTH)) || fifo_pop)
          else $error("request queue overflow");
      assert (int'(credits) <= CREDITS)
        else $error("tile credit overflow");
      assert (credit_ok == (credits != '0))
        else $error("credit flag differs from the count");
      if (x_valid)
        assert ((x_col_end == (x_col == x_last_col)) && (x_row_end == (x_row == x_h)))
          else $error("expansion end flags differ from the counters");
    end
  end

endmodule
