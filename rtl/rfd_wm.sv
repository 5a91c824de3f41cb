// ============================================================================
// rfd_wm.sv  Watermark table of 4 cores by 16 slots
// ============================================================================

module rfd_wm (
  input  logic        clk,
  input  logic        rst,

  // Broadcast pins
  input  logic [3:0]  wm_valid,
  input  logic [3:0]  wm_gen,
  input  logic [15:0] wm_pic,
  input  logic [51:0] wm_row,

  // Two read ports, index {core, slot}, entry {valid, gen, row}
  input  logic [5:0]  read_index_a,
  output logic [14:0] read_entry_a,
  input  logic [5:0]  read_index_b,
  output logic [14:0] read_entry_b
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [3:0]  pin_valid;
  logic [3:0]  pin_gen;
  logic [15:0] pin_pic;
  logic [51:0] pin_row;

  always_ff @(posedge clk) begin
    if (rst)
      pin_valid <= 4'd0;
    else
      pin_valid <= wm_valid;
  end

  always_ff @(posedge clk) begin
    pin_gen <= wm_gen;
    pin_pic <= wm_pic;
    pin_row <= wm_row;
  end

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  // Each core writes only its own 16 entries, so the four groups never meet.
  logic [63:0] entry_valid;
  logic [13:0] entry_value [64];
  logic [63:0] entry_write;

  for (genvar core = 0; core < 4; core++) begin : g_core
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      assign entry_write[16*core+slot] = pin_valid[core] && (pin_pic[4*core +: 4] == 4'(slot));

      always_ff @(posedge clk) begin
        if (entry_write[16*core+slot])
          entry_value[16*core+slot] <= {pin_gen[core], pin_row[13*core +: 13]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= 64'd0;
    else
      entry_valid <= entry_valid | entry_write;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  assign read_entry_a = {entry_valid[read_index_a], entry_value[read_index_a]};
  assign read_entry_b = {entry_valid[read_index_b], entry_value[read_index_b]};

endmodule
