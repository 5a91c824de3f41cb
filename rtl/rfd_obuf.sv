// ============================================================================
// rfd_obuf.sv  Window FIFO in ten macros with output stage
// ============================================================================

module rfd_obuf
  import rfd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Window from the aligner
  input  logic                 wr_valid,
  input  logic [WIN_BITS-1:0]  wr_data,
  input  logic [7:0]           wr_tag,
  input  logic                 wr_last,
  input  logic                 wr_err,

  // Window port
  output logic                 win_valid,
  input  logic                 win_ready,
  output logic [WIN_BITS-1:0]  win_data,
  output logic [7:0]           win_tag,
  output logic                 win_last,
  output logic                 win_err,

  output logic                 credit_return
);

  localparam int MACROS = WIN_BITS / 64;
  localparam int SIDE   = 10;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       not_empty;
  logic       read_enable;

  assign not_empty = write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [WIN_BITS-1:0] ram_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    rfd_ram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_pointer[5:0]),
      .rd_data (ram_data[64*m +: 64]),
      .wr_en   (wr_valid),
      .wr_addr (write_pointer[5:0]),
      .wr_data (wr_data[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Tag, last and error in flops
  // --------------------------------------------------------------------------

  // Written one cycle after the macros, so that each entry's clock gate is
  // enabled from a register. The output stage takes a window two cycles after
  // its macro write at the earliest, so the late write is always in time.
  logic [WIN_DEPTH-1:0]            side_enable;
  logic [SIDE-1:0]                 side_write;
  logic [WIN_DEPTH-1:0][SIDE-1:0]  side;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_enable <= '0;
    end else begin
      for (int e = 0; e < WIN_DEPTH; e++) begin
        side_enable[e] <= wr_valid && write_pointer[5:0] == 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    side_write <= {wr_tag, wr_last, wr_err};
  end

  for (genvar e = 0; e < WIN_DEPTH; e++) begin : g_side
    logic            side_clk;
    logic [SIDE-1:0] stored;

    rfd_icg u_icg (
      .clk     (clk),
      .en      (side_enable[e]),
      .test_en (scan_en),
      .gclk    (side_clk)
    );

    always_ff @(posedge side_clk) begin
      stored <= side_write;
    end

    assign side[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  // The macro output holds while its read enable is low, so it serves as the
  // stage in front of the output register. win_ready reaches only the read
  // enable and the output stage's D-side enables.
  logic       ram_valid;
  logic [5:0] ram_addr;
  logic       output_free;
  logic       output_load;

  assign output_free = !win_valid || win_ready;
  assign output_load = ram_valid && output_free;
  assign read_enable = not_empty && (!ram_valid || output_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid     <= 1'b0;
      win_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      ram_valid     <= read_enable || (ram_valid && !output_free);
      win_valid     <= output_load || (win_valid && !win_ready);
      credit_return <= win_valid && win_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      ram_addr <= read_pointer[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (output_load) begin
      win_data <= ram_data;
    end
  end

  // Tag, last and error are reset so that the port never shows them unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_tag  <= '0;
      win_last <= 1'b0;
      win_err  <= 1'b0;
    end else if (output_load) begin
      {win_tag, win_last, win_err} <= side[ram_addr];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_valid && write_pointer == {~read_pointer[6], read_pointer[5:0]}));
    end
  end

endmodule
