// ============================================================================
// rfd_tbuf.sv  Compressed tile buffer, 128 tiles of 256 bits
// ============================================================================

module rfd_tbuf (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_data,

  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [255:0] rd_data
);

  // Four macros side by side, 64 bits of the tile each
  for (genvar m = 0; m < 4; m++) begin : g_macro
    rfd_ram_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*m +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*m +: 64])
    );
  end

endmodule
