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
  input  logic [LANES-1:0]               wr_valid,
  input  logic [LANES-1:0][3:0]          wr_entry,
  input  logic [LANES-1:0]               wr_gen,
  input  logic [LANES-1:0]               wr_err,
  input  logic [LANES-1:0][SB_BITS-1:0]  wr_data,

  // Aligner read ports
  input  logic [3:0][3:0]                rd_entry,
  output logic [3:0][SB_BITS-1:0]        rd_data,
  output logic [3:0]                     rd_err,
  output logic [3:0]                     rd_gen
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

  // The top bit of an entry is bit 4 of its sub-block count. It feeds only
  // the aligner's overwrite check.
  logic [SB_ENTRIES-1:0][SB_BITS+1:0] entry;

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [SB_BITS+1:0] entry_next;
    logic [SB_BITS+1:0] stored;

    rfd_icg u_icg (
      .clk     (clk),
      .en      (write_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int l = 0; l < LANES; l++) begin
        entry_next = entry_next | ({(SB_BITS+2){write_lane[e][l]}} & {wr_gen[l], wr_err[l], wr_data[l]});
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
      rd_gen[j]  = entry[rd_entry[j]][SB_BITS+1];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every lane write lands on the entry that was enabled for it, and no two
  // lanes write one entry in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        logic [LANES-1:0] writers;
        for (int l = 0; l < LANES; l++) begin
          writers[l] = wr_valid[l] && wr_entry[l] == 4'(e);
        end
        assert (writers == write_lane[e]);
        assert ((writers & (writers - 1'b1)) == '0);
      end
    end
  end

endmodule
