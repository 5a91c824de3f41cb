// ============================================================================
// rfd_align.sv  Window assembly from four register-file reads
// ============================================================================

module rfd_align
  import rfd_pkg::*;
(
  // Window descriptor from dispatch
  input  logic                     desc_valid,
  input  logic [3:0]               desc_slot,
  input  logic [7:0]               desc_tag,
  input  logic                     desc_last,

  // Register file reads, port j gives window column j
  output logic [3:0][3:0]          rd_entry,
  input  logic [3:0][SB_BITS-1:0]  rd_data,
  input  logic [3:0]               rd_err,

  // Window buffer write
  output logic                     win_wr_valid,
  output logic [WIN_BITS-1:0]      win_wr_data,
  output logic [7:0]               win_wr_tag,
  output logic                     win_wr_last,
  output logic                     win_wr_err
);

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rd_entry[j] = desc_slot + 4'(j);
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          win_wr_data[10*(16*r + 4*j + c) +: 10] = rd_data[j][10*(4*r + c) +: 10];
        end
      end
    end
  end

  assign win_wr_valid = desc_valid;
  assign win_wr_tag   = desc_tag;
  assign win_wr_last  = desc_last;
  assign win_wr_err   = |rd_err;

endmodule
