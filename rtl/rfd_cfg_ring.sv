// ============================================================================
// rfd_cfg_ring.sv  Ring node, registers and holding copy
// ============================================================================

module rfd_cfg_ring (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             rst,
  input  logic             scan_en,

  // Ring
  input  logic             ring_in_vld,
  input  logic [7:0]       ring_in,
  output logic             ring_out_vld,
  output logic [7:0]       ring_out,

  // Commit handshake, acknowledge from core_clk
  output logic             commit_req,
  input  logic             commit_ack,

  // Holding copy
  output logic [3:0][27:0] hold_base,
  output logic [23:0]      hold_pitch,
  output logic [23:0]      hold_cb_offset,
  output logic [23:0]      hold_cr_offset,
  output logic [11:0]      hold_luma_stride,
  output logic [11:0]      hold_chroma_stride,
  output logic [7:0]       hold_delay
);

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_COMMIT   = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_PITCH          = 8'h04;
  localparam logic [7:0] ADDR_CB_OFFSET      = 8'h05;
  localparam logic [7:0] ADDR_CR_OFFSET      = 8'h06;
  localparam logic [7:0] ADDR_LUMA_STRIDE    = 8'h07;
  localparam logic [7:0] ADDR_CHROMA_STRIDE  = 8'h08;
  localparam logic [7:0] ADDR_DELAY          = 8'h09;
  localparam logic [7:0] ADDR_STATUS         = 8'h0F;

  // --------------------------------------------------------------------------
  // Byte acceptance
  // --------------------------------------------------------------------------

  // The raw pin drops the byte at the first edge that samples the reset low,
  // before the pin register has seen it.
  logic take;

  assign take = ring_in_vld & ring_rst_n & ~rst;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic [2:0]  byte_index;
  logic [1:0]  packet_op;
  logic        packet_local;
  logic [7:0]  packet_addr;
  logic [23:0] write_low;

  logic        header_local;
  logic        last_byte;
  logic        write_event;
  logic        commit_event;

  assign header_local = (ring_in[7:6] != OP_RESPONSE) && (ring_in[5:0] == 6'd0);
  assign last_byte    = (byte_index == 3'd5);
  assign write_event  = take && last_byte && packet_local && (packet_op == OP_WRITE);
  assign commit_event = take && last_byte && packet_local && (packet_op == OP_COMMIT);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      byte_index   <= 3'd0;
      packet_op    <= OP_WRITE;
      packet_local <= 1'b0;
      packet_addr  <= 8'd0;
    end else if (take) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
      if (byte_index == 3'd0) begin
        packet_op    <= ring_in[7:6];
        packet_local <= header_local;
      end
      if (byte_index == 3'd1)
        packet_addr <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      case (byte_index)
        3'd2:    write_low[7:0]   <= ring_in;
        3'd3:    write_low[15:8]  <= ring_in;
        3'd4:    write_low[23:16] <= ring_in;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [3:0][27:0] base;
  logic [23:0]      pitch;
  logic [23:0]      cb_offset;
  logic [23:0]      cr_offset;
  logic [11:0]      luma_stride;
  logic [11:0]      chroma_stride;
  logic [7:0]       delay;
  logic [27:0]      write_value;

  assign write_value = {ring_in[3:0], write_low};

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      base          <= '0;
      pitch         <= '0;
      cb_offset     <= '0;
      cr_offset     <= '0;
      luma_stride   <= '0;
      chroma_stride <= '0;
      delay         <= '0;
    end else if (write_event) begin
      case (packet_addr)
        8'h00:              base[0]       <= write_value;
        8'h01:              base[1]       <= write_value;
        8'h02:              base[2]       <= write_value;
        8'h03:              base[3]       <= write_value;
        ADDR_PITCH:         pitch         <= write_value[23:0];
        ADDR_CB_OFFSET:     cb_offset     <= write_value[23:0];
        ADDR_CR_OFFSET:     cr_offset     <= write_value[23:0];
        ADDR_LUMA_STRIDE:   luma_stride   <= write_value[11:0];
        ADDR_CHROMA_STRIDE: chroma_stride <= write_value[11:0];
        ADDR_DELAY:         delay         <= write_value[7:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  // One-hot phases: copy into the holding copy, request high, request low
  // until the acknowledge falls. A commit that finds the acknowledge still
  // high after a ring reset waits as pending.
  logic copy_phase;
  logic request_phase;
  logic release_phase;
  logic pending;
  logic ack_sync;
  logic busy;
  logic start;

  rfd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  assign busy  = copy_phase | request_phase | release_phase;
  assign start = ~busy & ~ack_sync & (pending | commit_event);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      copy_phase    <= 1'b0;
      request_phase <= 1'b0;
      release_phase <= 1'b0;
      pending       <= 1'b0;
    end else begin
      copy_phase    <= start;
      request_phase <= copy_phase | (request_phase & ~ack_sync);
      release_phase <= (request_phase | release_phase) & ack_sync;
      pending       <= (pending | commit_event) & ~start;
    end
  end

  assign commit_req = request_phase;

  // --------------------------------------------------------------------------
  // Holding copy
  // --------------------------------------------------------------------------

  // Not reset: it only changes in the copy phase and the core reads it only
  // between its synchronized request and its acknowledge.
  logic hold_clk;

  rfd_icg u_hold_icg (
    .clk     (ring_clk),
    .en      (copy_phase),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_base          <= base;
    hold_pitch         <= pitch;
    hold_cb_offset     <= cb_offset;
    hold_cr_offset     <= cr_offset;
    hold_luma_stride   <= luma_stride;
    hold_chroma_stride <= chroma_stride;
    hold_delay         <= delay;
  end

  // --------------------------------------------------------------------------
  // Read data and forwarding
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [7:0]  read_byte;
  logic [7:0]  forward_byte;

  always_comb begin
    case (packet_addr)
      8'h00:              read_value = {4'd0, base[0]};
      8'h01:              read_value = {4'd0, base[1]};
      8'h02:              read_value = {4'd0, base[2]};
      8'h03:              read_value = {4'd0, base[3]};
      ADDR_PITCH:         read_value = {8'd0, pitch};
      ADDR_CB_OFFSET:     read_value = {8'd0, cb_offset};
      ADDR_CR_OFFSET:     read_value = {8'd0, cr_offset};
      ADDR_LUMA_STRIDE:   read_value = {20'd0, luma_stride};
      ADDR_CHROMA_STRIDE: read_value = {20'd0, chroma_stride};
      ADDR_DELAY:         read_value = {24'd0, delay};
      ADDR_STATUS:        read_value = {30'd0, pending, busy};
      default:            read_value = 32'd0;
    endcase
  end

  always_comb begin
    case (byte_index)
      3'd2:    read_byte = read_value[7:0];
      3'd3:    read_byte = read_value[15:8];
      3'd4:    read_byte = read_value[23:16];
      default: read_byte = read_value[31:24];
    endcase
  end

  always_comb begin
    forward_byte = ring_in;
    if (byte_index == 3'd0) begin
      if (header_local)
        forward_byte = {OP_RESPONSE, 6'd0};
      else if (ring_in[7:6] != OP_RESPONSE)
        forward_byte = {ring_in[7:6], ring_in[5:0] - 6'd1};
    end else if (byte_index != 3'd1) begin
      if (packet_local && (packet_op == OP_READ))
        forward_byte = read_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst)
      ring_out_vld <= 1'b0;
    else
      ring_out_vld <= take;
  end

  always_ff @(posedge ring_clk) begin
    if (take)
      ring_out <= forward_byte;
  end

endmodule
