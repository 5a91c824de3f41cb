// ============================================================================
// rfd_reset.sv  Reset pin registers and core reset tree
// ============================================================================

module rfd_reset #(
  parameter int UNITS = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  output logic             core_port_hold,
  output logic [UNITS-1:0] core_rst,
  output logic             ring_rst
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Pin register, one middle stage, then one copy per unit
  logic core_rst_pin;
  logic core_rst_middle;

  always_ff @(posedge core_clk) begin
    core_rst_pin    <= ~core_rst_n;
    core_rst_middle <= core_rst_pin;
    core_rst        <= {UNITS{core_rst_middle}};
  end

  // The port handshakes are masked while any stage holds the reset. The pin
  // register drops them one cycle after the pin, and the later stages keep
  // them low until the units have taken their reset values, even after a
  // one-cycle pulse.
  assign core_port_hold = core_rst_pin | core_rst_middle | core_rst[0];

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

endmodule
