# ============================================================================
# handoff_timing.tcl  Hand-off constraints timed against the flow check
# ============================================================================
#
# RFD_VIEWS=build/views RFD_HANDOFF=build/handoff RFD_MODE=func|shift
# RFD_CORNER=slow|fast RFD_FLOW_CHECKS=build/flow sta -exit scripts/handoff_timing.tcl
#
# Times the hand-off netlist, SPEF and SDC of one mode and corner with the
# Liberty alone. The flow check times setup at the slow corner and hold at
# the fast one, and its figure from flow_check_MODE-CORNER.log must be met
# within 1 ps. Exits 1 on a larger difference and when a figure is missing.

set platform $::env(FLOW_HOME)/platforms/asap7
set design   recifo_rfd
set limit    1.0
set passed   0
set failed   0

proc result {name ok detail} {
  global passed failed
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "handoff_timing: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode   [expr {[info exists ::env(RFD_MODE)] ? $::env(RFD_MODE) : "func"}]
set corner [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  result inputs 0 "RFD_MODE '$mode' or RFD_CORNER '$corner' is unknown"
  finish
}
set suffix [dict get {slow SS fast FF} $corner]
foreach name {RFD_VIEWS RFD_HANDOFF RFD_FLOW_CHECKS} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
set netlist $::env(RFD_VIEWS)/$design.v
set spef    $::env(RFD_VIEWS)/${design}_$suffix.spef
set sdc     $::env(RFD_HANDOFF)/${design}_${mode}_$suffix.sdc
set log     $::env(RFD_FLOW_CHECKS)/flow_check_$mode-$corner.log
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    result inputs 0 "$file cannot be read"
    finish
  }
}

# The flow check's figure for this mode and corner
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set reference ""
if {[file readable $log]} {
  set channel [open $log]
  regexp -line "^(?:PASS|FAIL) +$check +$check $mode $corner: worst (-?\[0-9.\]+) ps" [read $channel] -> reference
  close $channel
}
if {$reference eq ""} {
  result inputs 0 "no $check figure for $mode $corner in $log"
  finish
}

# ----------------------------------------------------------------------------
# Hand-off views at the corner
# ----------------------------------------------------------------------------

# The kit's Liberty goes first, since the first file sets the units.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $netlist
link_design $design

# Every name in the hand-off SDC must exist.
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
if {$status} {
  result constraints 0 "[file tail $sdc] cannot be read: $message"
  finish
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
result constraints [expr {![llength $unmatched]}] \
  "[llength $unmatched] unmatched names in [file tail $sdc][expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

# OpenSTA passes no rising edge through a clock gate whose SE is constant.
# As in the flow check, the shift constant therefore goes on the scan
# flops' SE pins alone, so that the registers behind the gates are timed.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} {
    result scan_flops 0 "no scan flop to hold in shift"
    finish
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

read_spef $spef

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
result unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints in mode $mode"

# ----------------------------------------------------------------------------
# Slack against the flow check
# ----------------------------------------------------------------------------

foreach {name side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    result $name 0 "$name $mode $corner: no slack ($worst)"
    continue
  }
  if {$name ne $check} {
    puts [format "INFO %-14s %s %s %s: worst %.2f ps, not timed by the flow check" $name $name $mode $corner $worst]
    continue
  }
  set difference [expr {$worst - $reference}]
  result $name [expr {abs($difference) <= $limit}] \
    [format "%s %s %s: worst %.2f ps, flow check %.1f ps, difference %.2f ps" $name $mode $corner $worst $reference $difference]
}

finish
