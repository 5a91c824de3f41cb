// ============================================================================
// rfd_sbrf.sv  Sub-block register file, 16 entries in flops
// ============================================================================

module rfd_sbrf
  import rfd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Lane write ports
  input  logic [LANES-1:0]               wr_next_valid,
  input  logic [LANES-1:0][3:0]          wr_next_entry,
  input  logic [LANES-1:0]               wr_err,
  input  logic [LANES-1:0][SB_BITS-1:0]  wr_data,

  // Aligner read ports
  input  logic                           rd_valid,
  input  logic [3:0][3:0]                rd_entry,
  output logic [3:0][SB_BITS-1:0]        rd_data,
  output logic [3:0]                     rd_err
);

  // --------------------------------------------------------------------------
  // Entry write enables
  // --------------------------------------------------------------------------

  // Decoded one cycle ahead from the lanes' next-write entry, so that every
  // entry's clock gate is enabled straight from a register.
  logic [SB_ENTRIES-1:0]            write_enable;
  logic [SB_ENTRIES-1:0][LANES-1:0] write_lane;

  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      for (int l = 0; l < LANES; l++) begin
        write_lane[e][l] <= wr_next_valid[l] && wr_next_entry[l] == 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        logic hit;
        hit = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          hit = hit | (wr_next_valid[l] && wr_next_entry[l] == 4'(e));
        end
        write_enable[e] <= hit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [SB_ENTRIES-1:0][SB_BITS:0] entry;

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [SB_BITS:0]   entry_next;
    logic [SB_BITS:0]   stored;

    rfd_icg u_icg (
      .clk     (clk),
      .en      (write_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int l = 0; l < LANES; l++) begin
        entry_next = entry_next | ({(SB_BITS+1){write_lane[e][l]}} & {wr_err[l], wr_data[l]});
      end
    end

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rd_data[j] = entry[rd_entry[j]][SB_BITS-1:0];
      rd_err[j]  = entry[rd_entry[j]][SB_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // No two lanes write one entry in the same cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        assert ((write_lane[e] & (write_lane[e] - 1'b1)) == '0);
      end
    end
  end

  // Sub-block j of a tile is written 9 + j cycles after its read issue, and
  // a window is read 13 cycles after the issue of the tile that completes it.
  // An entry of that tile must therefore have been written exactly 4 - j
  // cycles before the read. Any write to a read entry in the 3 - j cycles
  // before the read comes from a later tile and overwrote the data.
  always_ff @(posedge clk) begin
    if (!rst && rd_valid) begin
      for (int j = 0; j < 4; j++) begin
        logic [1:0] sub_block;
        logic       own_tile;
        sub_block = rd_entry[j][1:0];
        own_tile  = (rd_entry[0][1:0] == 2'd0) || (3'(rd_entry[0][1:0]) + 3'(j) >= 3'd4);
        if (own_tile) begin
          case (sub_block)
            2'd0:    assert (($past(write_enable, 4) & (SB_ENTRIES'(1) << rd_entry[j])) != '0);
            2'd1:    assert (($past(write_enable, 3) & (SB_ENTRIES'(1) << rd_entry[j])) != '0);
            2'd2:    assert (($past(write_enable, 2) & (SB_ENTRIES'(1) << rd_entry[j])) != '0);
            default: assert (($past(write_enable, 1) & (SB_ENTRIES'(1) << rd_entry[j])) != '0);
          endcase
        end
        if (sub_block <= 2'd2)
          assert (($past(write_enable, 1) & (SB_ENTRIES'(1) << rd_entry[j])) == '0);
        if (sub_block <= 2'd1)
          assert (($past(write_enable, 2) & (SB_ENTRIES'(1) << rd_entry[j])) == '0);
        if (sub_block == 2'd0)
          assert (($past(write_enable, 3) & (SB_ENTRIES'(1) << rd_entry[j])) == '0);
      end
    end
  end

endmodule
