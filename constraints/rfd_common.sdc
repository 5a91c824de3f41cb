# ============================================================================
# rfd_common.sdc  Clocks, ports and crossings shared by every mode
# ============================================================================
#
# The mode file sets core_period and ring_period (ps) before sourcing this.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models carry a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The hand-off views are written without the drivers, which the top's own
# timing adds again (rfd_views.sdc clears port_drivers).
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# MC request and window, 40 %
set mc_inputs  [get_ports -filter "direction == input" {req_* win_*}]
set mc_outputs [get_ports -filter "direction == output" {req_* win_*}]
set_input_delay  {*}$core_reference -min 0 $mc_inputs
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $mc_inputs
set_output_delay {*}$core_reference -min 0 $mc_outputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $mc_outputs

# AXI fabric, 50 %
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_reference -min 0 $axi_inputs
set_input_delay  {*}$core_reference -max [expr {0.50 * $core_period}] $axi_inputs
set_output_delay {*}$core_reference -min 0 $axi_outputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $axi_outputs

# Watermark broadcast, 55 %
set watermark_inputs [get_ports wm_*]
set_input_delay {*}$core_reference -min 0 $watermark_inputs
set_input_delay {*}$core_reference -max [expr {0.55 * $core_period}] $watermark_inputs

# Core reset controller, 50 %
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports core_rst_n]

# Configuration ring, 40 % of ring_clk
set ring_inputs  [get_ports {ring_rst_n ring_in_vld ring_in*}]
set ring_outputs [get_ports {ring_out_vld ring_out*}]
set_input_delay  {*}$ring_reference -min 0 $ring_inputs
set_input_delay  {*}$ring_reference -max [expr {0.40 * $ring_period}] $ring_inputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs
set_output_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] $ring_outputs

# Scan, 40 %: chains 0 to 15 on core_clk, chain 16 on ring_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_reference -min 0 $core_scan_inputs
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_inputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_outputs
set_input_delay  {*}$ring_reference -min 0 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports {scan_in[16]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports {scan_out[16]}]

# scan_en is timed on core_clk. Its paths to ring_clk registers fall under the
# crossing bound below.
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. The commit request and acknowledge pass two-stage
# synchronizers, and the holding copy is stable while the core loads it, so each
# crossing is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge returns through a two-stage synchronizer on ring_clk, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
