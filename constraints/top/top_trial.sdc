# ============================================================================
# top_trial.sdc  Layout trial's top at SS, with the block's port budgets
# ============================================================================
#
# The top's ports stand for the block's neighbours. Each port budget is the
# share of its clock's period that the outside uses (Recifo-RFD Integration
# Notes, section 1.1). It is counted from the mean clock arrival at the
# block's registers, as the neighbours are clocked at that arrival. The
# block's timing model carries the derates of its own timing, so only the
# top's wires are derated here. Times in ps, loads in fF.

set core_period 678
set ring_period 10000

# Latency of the mean clock arrival at SS, early and late, as the block's
# own SS hand-off SDC (RFD_TRIAL_SDC) gives it for each clock
set handoff [open $::env(RFD_TRIAL_SDC)]
set clock ""
foreach line [split [read $handoff] "\n"] {
  regexp {^# Port budgets on (core_clk|ring_clk)$} $line -> clock
  if {[regexp {At SS it arrives ([0-9.]+) ps \(early\)$} $line -> early] && $clock ne ""} {
    set pending $clock
  } elseif {[info exists pending] && [regexp {^# and ([0-9.]+) ps \(late\)} $line -> late]} {
    set ${pending}_latency [list $early $late]
    unset pending
  }
}
close $handoff
foreach clock {core_clk ring_clk} {
  if {![info exists ${clock}_latency]} {
    error "top_trial.sdc: no SS latency of $clock in $::env(RFD_TRIAL_SDC)"
  }
}
set core_latency $core_clk_latency
set ring_latency $ring_clk_latency
puts "top_trial.sdc: latency at SS, core_clk $core_latency ps, ring_clk $ring_latency ps"

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
foreach clock {core_clk ring_clk} {
  set_clock_uncertainty -setup 20 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}
# No path of the model crosses from one clock to the other at its ports.
set_clock_groups -asynchronous -group core_clk -group ring_clk

set_timing_derate -early -net_delay 0.95
set_timing_derate -late  -net_delay 1.05

# Interface, clock, share and ports
set budgets {
  {core_clk 0.40 {req_* win_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[0] scan_out[1] scan_out[2]
                  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}}
  {core_clk 0.50 {axi_* core_rst_n}}
  {core_clk 0.55 {wm_*}}
  {ring_clk 0.40 {ring_in* ring_out* ring_rst_n scan_in[16] scan_out[16]}}
}

foreach budget $budgets {
  lassign $budget clock share patterns
  set period  [expr {$clock eq "core_clk" ? $core_period : $ring_period}]
  lassign [expr {$clock eq "core_clk" ? $core_latency : $ring_latency}] early late
  set outside [expr {$share * $period}]
  set in      [get_ports -filter "direction == input" $patterns]
  set out     [get_ports -filter "direction == output" $patterns]
  if {[llength $in]} {
    set_input_delay -clock $clock -max [expr {$outside + $late}] $in
    set_input_delay -clock $clock -min $early $in
  }
  if {[llength $out]} {
    set_output_delay -clock $clock -max [expr {$outside - $late}] $out
    set_output_delay -clock $clock -min [expr {-$early}] $out
  }
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
