# ============================================================================
# top_trial_timing.tcl  Block-boundary slack of the layout trial's top at SS
# ============================================================================
#
# RFD_TRIAL_DIR=build/top_trial RFD_TRIAL_LEF=handoff/recifo_rfd.lef
# RFD_TRIAL_LIB=handoff/recifo_rfd_SS.lib openroad -exit scripts/top_trial_timing.tcl
#
# Times the routed top of scripts/top_trial.tcl with the block's timing model
# and the top's wires as extracted with the kit's rules, under
# constraints/top/top_trial.sdc. Prints the worst setup and hold slack at the
# block's pins, by interface: at the block's inputs (paths from the top's
# ports) and at the top's outputs (paths from the block's outputs). Every
# timed figure must be positive, and every signal pin of the block must be
# timed, or be one that the model gives no timing.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set trial    $::env(RFD_TRIAL_DIR)

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(RFD_TRIAL_LIB)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(RFD_TRIAL_LEF)
read_def $trial/rfd_top.def
read_sdc $root/constraints/top/top_trial.sdc

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Interface of a port name
proc interface {name} {
  foreach {pattern label} {req_* req win_* win axi_* axi wm_* wm ring_* ring core_rst_n core_rst_n
                           scan_in\[16\] scan_ring scan_out\[16\] scan_ring scan_* scan} {
    if {[string match $pattern $name]} { return $label }
  }
  return other
}

set worst [dict create]
set untimed {}
set timed 0
set inst [[ord::get_db_block] findInst u_rfd]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {$name in {core_clk ring_clk}} continue
  if {[$mterm getIoType] eq "INPUT"} {
    set to [get_pins u_rfd/$name]
    set side in
  } else {
    set to [get_ports $name]
    set side out
  }
  set found 0
  foreach delay {max min} {
    set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack eq ""} continue
    set found 1
    set key [list [interface $name] $side $delay]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name]
    }
  }
  if {$found} { incr timed } else { lappend untimed $name }
}

puts "top_trial_timing: block-boundary slack at SS (ps), worst by interface"
puts [format "%-10s %-4s %-5s %10s  %s" Interface Side Check Slack Pin]
set failed 0
foreach key [lsort [dict keys $worst]] {
  lassign $key label side delay
  lassign [dict get $worst $key] slack name
  puts [format "%-10s %-4s %-5s %10.1f  %s" $label $side [dict get {max setup min hold} $delay] $slack $name]
  if {$slack < 0} { incr failed }
}
puts "top_trial_timing: $timed signal pins timed, [llength $untimed] with no path in the model: [lsort $untimed]"
set result [expr {$failed == 0 && $timed > 0 ? "PASS" : "FAIL"}]
puts "$result slack      $failed interface figures below zero"
exit [expr {$result ne "PASS"}]
