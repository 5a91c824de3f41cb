// ============================================================================
// rfd_tb_ring_driver.sv  Configuration ring firmware and node checker
// ============================================================================

module rfd_tb_ring_driver
  import rfd_model_pkg::*;
  import rfd_tb_support::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_vld,
  output logic [7:0] ring_in,
  input  logic       ring_out_vld,
  input  logic [7:0] ring_out
);

  localparam logic [1:0] WRITE    = 2'd0;
  localparam logic [1:0] READ     = 2'd1;
  localparam logic [1:0] COMMIT   = 2'd2;
  localparam logic [1:0] RESPONSE = 2'd3;

  localparam logic [7:0] STATUS = 8'h0F;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  int unsigned gap_percent = 20;

  rfd_tb_random random;

  // The seed goes through a variable because a call in the argument of new
  // reached the constructor as 0 in the simulator
  initial begin
    int unsigned seed;
    seed   = seed_from_plusargs(31);
    random = new(seed);
  end

  // Ring-side registers as the node must hold them
  logic [31:0] registers [16];

  // Commits that reached the node, with the registers at that moment. The
  // core-side scoreboard takes them from here.
  cfg_t        commits [$];
  bit          defer_snapshot = 0;

  logic [7:0]  responses [$];
  int unsigned edges_high  = 0;
  bit          armed       = 0;
  bit          skip_gap    = 0;

  initial begin
    ring_rst_n  = 0;
    ring_in_vld = 0;
    ring_in     = '0;
    clear_registers();
  end

  function automatic void clear_registers();
    for (int i = 0; i < 16; i++)
      registers[i] = '0;
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      8'h00, 8'h01, 8'h02, 8'h03: return 32'h0FFF_FFFF;
      8'h04, 8'h05, 8'h06:        return 32'h00FF_FFFF;
      8'h07, 8'h08:               return 32'h0000_0FFF;
      8'h09:                      return 32'h0000_00FF;
      default:                    return 32'h0;
    endcase
  endfunction

  function automatic cfg_t current_config();
    cfg_t cfg;
    for (int k = 0; k < 4; k++)
      cfg.base[k] = registers[k][27:0];
    cfg.pitch         = registers[4][23:0];
    cfg.cb_offset     = registers[5][23:0];
    cfg.cr_offset     = registers[6][23:0];
    cfg.luma_stride   = registers[7][11:0];
    cfg.chroma_stride = registers[8][11:0];
    cfg.delay         = registers[9][7:0];
    return cfg;
  endfunction

  // ==========================================================================
  // Node checker
  // ==========================================================================

  // Every byte taken at one edge must leave at the next, changed as the
  // protocol says. STATUS is read at a time that only the node knows, so its
  // two low bits are free.
  logic [7:0]  packet [6];
  int unsigned position      = 0;
  bit          expect_valid  = 0;
  logic [7:0]  expect_byte   = '0;
  logic [7:0]  expect_mask   = '0;
  int unsigned out_position  = 0;

  always @(posedge ring_clk) begin
    bit          taken;
    logic [1:0]  operation;
    logic [5:0]  hops;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  outgoing;
    logic [7:0]  mask;

    // Output of the byte taken at the previous edge, once reset has acted
    if (armed && ring_out_vld !== expect_valid)
      fail($sformatf("ring_out_vld is %b, expected %b", ring_out_vld, expect_valid));
    else if (armed && expect_valid && ((ring_out ^ expect_byte) & expect_mask) != 0)
      fail($sformatf("ring_out byte %0d is %02h, expected %02h (mask %02h)", out_position, ring_out,
                     expect_byte, expect_mask));
    if (armed && ring_out_vld === 1'b1) begin
      responses.push_back(ring_out);
      out_position = (out_position + 1) % 6;
    end

    taken = 0;
    if (!ring_rst_n) begin
      armed        = 1;
      edges_high   = 0;
      position     = 0;
      out_position = 0;
      clear_registers();
    end else begin
      if (edges_high < 2)
        edges_high++;
      taken = ring_in_vld && edges_high >= 2;
    end

    expect_valid = taken;
    expect_mask  = 8'hFF;
    if (taken) begin
      packet[position] = ring_in;
      operation = packet[0][7:6];
      hops      = packet[0][5:0];
      address   = packet[1];
      outgoing  = ring_in;
      mask      = 8'hFF;

      if (position == 0 && operation != RESPONSE)
        outgoing = (hops == 0) ? 8'hC0 : {operation, hops - 6'd1};
      if (position >= 2 && operation == READ && hops == 0) begin
        value = registers[address[3:0]] & register_mask(address);
        if (address == STATUS) begin
          value = '0;
          if (position == 2)
            mask = 8'hFC;
        end
        outgoing = value[8*(position-2) +: 8];
      end
      expect_byte = outgoing;
      expect_mask = mask;

      // Effects at the last byte
      if (position == 5 && hops == 0) begin
        data = {packet[5], packet[4], packet[3], packet[2]};
        if (operation == WRITE && address <= 8'h09)
          registers[address[3:0]] = data & register_mask(address);
        if (operation == COMMIT) begin
          if (!defer_snapshot)
            commits.push_back(current_config());
        end
      end
      position = (position + 1) % 6;
    end
  end

  // ==========================================================================
  // Firmware
  // ==========================================================================

  // One entry per ring_clk cycle. Tasks only queue entries, and the pins
  // change in this block, after the edge that the node samples.
  typedef struct packed {
    logic       reset_n;
    logic       valid;
    logic [7:0] data;
  } cycle_t;

  cycle_t      schedule [$];
  logic        reset_level = 0;

  always @(posedge ring_clk) begin
    cycle_t next;
    if (schedule.size() > 0) begin
      next = schedule.pop_front();
      reset_level  = next.reset_n;
      ring_rst_n  <= next.reset_n;
      ring_in_vld <= next.valid;
      ring_in     <= next.data;
    end else begin
      ring_rst_n  <= reset_level;
      ring_in_vld <= 0;
    end
  end

  task automatic wait_schedule();
    while (schedule.size() > 0)
      @(posedge ring_clk);
  endtask

  function automatic void queue_byte(input logic [7:0] value);
    while (!skip_gap && random.chance(gap_percent))
      schedule.push_back('{reset_n: 1'b1, valid: 1'b0, data: 8'(random.next())});
    skip_gap = 0;
    schedule.push_back('{reset_n: 1'b1, valid: 1'b1, data: value});
  endfunction

  // Sends one packet and returns the six bytes that the node forwards
  task automatic transfer(input logic [1:0] operation, input logic [5:0] hops, input logic [7:0] address,
                          input logic [31:0] data, output logic [7:0] reply [6]);
    int unsigned start;
    int unsigned waited;
    start = responses.size();
    queue_byte({operation, hops});
    queue_byte(address);
    for (int i = 0; i < 4; i++)
      queue_byte(data[8*i +: 8]);
    wait_schedule();
    waited = 0;
    while (responses.size() < start + 6 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() < start + 6) begin
      fail("ring packet was not forwarded");
      for (int i = 0; i < 6; i++)
        reply[i] = '0;
    end else
      for (int i = 0; i < 6; i++)
        reply[i] = responses[start + i];
    responses.delete();
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] reply [6];
    transfer(WRITE, 6'd0, address, data, reply);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] reply [6];
    transfer(READ, 6'd0, address, random.next(), reply);
    data = {reply[5], reply[4], reply[3], reply[2]};
  endtask

  task automatic commit();
    logic [7:0] reply [6];
    transfer(COMMIT, 6'd0, 8'h00, random.next(), reply);
  endtask

  task automatic write_config(input cfg_t cfg);
    for (int k = 0; k < 4; k++)
      write(8'(k), {4'(random.next()), cfg.base[k]});
    write(8'h04, {8'(random.next()), cfg.pitch});
    write(8'h05, {8'(random.next()), cfg.cb_offset});
    write(8'h06, {8'(random.next()), cfg.cr_offset});
    write(8'h07, {20'(random.next()), cfg.luma_stride});
    write(8'h08, {20'(random.next()), cfg.chroma_stride});
    write(8'h09, {24'(random.next()), cfg.delay});
  endtask

  // Reads every register back and compares with the node's expected contents
  task automatic check_registers();
    logic [31:0] value;
    for (int address = 0; address < 16; address++) begin
      if (address == 15)
        continue;
      read(8'(address), value);
      if (value !== (registers[address] & register_mask(8'(address))))
        fail($sformatf("ring register %02h reads %08h, expected %08h", address, value,
                       registers[address] & register_mask(8'(address))));
    end
  endtask

  task automatic read_status(output logic [1:0] status);
    logic [31:0] value;
    read(STATUS, value);
    status = value[1:0];
  endtask

  task automatic release_reset();
    schedule.push_back('{reset_n: 1'b1, valid: 1'b0, data: 8'h00});
    wait_schedule();
    repeat (2) @(posedge ring_clk);
  endtask

  // Low for the given number of cycles, with bytes offered throughout. The
  // node must drop them, and the byte at the first edge that samples the
  // reset high too. The caller's next packet follows with no gap, so its
  // first byte meets the first edge at which the node takes bytes again.
  function automatic void pulse_reset(input int unsigned low_cycles);
    for (int i = 0; i < low_cycles; i++)
      schedule.push_back('{reset_n: 1'b0, valid: random.chance(50), data: 8'(random.next())});
    schedule.push_back('{reset_n: 1'b1, valid: 1'b1, data: 8'(random.next())});
    skip_gap = 1;
  endfunction

endmodule
