# ============================================================================
# flow_check.tcl  Routed layout and flow logs held to CI rules
# ============================================================================
#
# RFD_DEF=.../6_final.def RFD_MODE=func|shift RFD_CORNER=slow|fast
# RFD_LOGS=.../logs RFD_REPORTS=.../reports [RFD_SPEF=...]
# openroad -exit scripts/flow_check.tcl
#
# The slow corner checks setup and the fast corner hold. Negative slack
# passes only where signoff/pending lists it under the key flow_setup_MODE
# or flow_hold_MODE. Exits 1 on any failed check and when one cannot run.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set passed   0
set failed   0

proc result {name ok detail} {
  global passed failed
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "flow_check: $passed passed, $failed failed"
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
foreach {name kind} {RFD_DEF isfile RFD_LOGS isdirectory RFD_REPORTS isdirectory} {
  if {![info exists ::env($name)] || ![file $kind $::env($name)]} {
    result inputs 0 "$name is not set or names no [string range $kind 2 end]"
    finish
  }
}
set drc_report $::env(RFD_REPORTS)/5_route_drc.rpt
set route_log  $::env(RFD_LOGS)/5_2_route.log
foreach file [list $drc_report $route_log] {
  if {![file readable $file]} {
    result inputs 0 "$file cannot be read"
    finish
  }
}

# Pending rows of the project's own, by key
set pending [dict create]
if {[file exists $root/signoff/pending]} {
  set channel [open $root/signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([^\s#:]+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------

set suffix [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the mode's constraints name must exist.
set ::clock_tree_built 1
set sdc $root/constraints/rfd_$mode.sdc
set ::env(RFD_CONSTRAINTS) $root/constraints
utl::redirectStringBegin
set status [catch { read_sdc $sdc } message]
set text [utl::redirectStringEnd]
if {$status} {
  result constraints 0 "[file tail $sdc] cannot be read: $message"
  finish
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
result constraints [expr {![llength $unmatched]}] \
  "[llength $unmatched] unmatched names in [file tail $sdc][expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

# The flow's own reads of its constraints, in every stage log
set flow_unmatched 0
set first ""
foreach log [lsort [glob -nocomplain $::env(RFD_LOGS)/*.log]] {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {WARNING STA-\d+\].*(?:not found|no valid objects)} $line]} {
      incr flow_unmatched
      if {$first eq ""} { set first "[file tail $log]: $line" }
    }
  }
  close $channel
}
result flow_constraints [expr {$flow_unmatched == 0}] "$flow_unmatched unmatched names in the stage logs $first"

# The shift mode holds scan_en at 1, and the constant reaches the clock
# gates' SE pins as well as the scan flops. OpenSTA passes no rising edge
# through a clock gate whose SE is constant, which leaves every register
# behind a gate unclocked here, though sign-off times them. The constant is
# therefore put on the scan flops' SE pins alone, and the gates pass their
# clocks as in the functional mode.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} {
    result scan_flops 0 "no scan flop to hold in shift"
    finish
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

set_propagated_clock [all_clocks]
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set text [utl::redirectStringEnd]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
result unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints in mode $mode"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend illegal "$name unplaced" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend illegal "$name turned [$inst getOrient]" }
}
foreach first_macro $macros {
  foreach second_macro $macros {
    if {$first_macro eq $second_macro || [$first_macro getName] > [$second_macro getName]} continue
    set a [$first_macro getBBox]
    set b [$second_macro getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first_macro getName] overlaps [$second_macro getName]"
    }
  }
}
result macros [expr {[llength $macros] == 14 && ![llength $illegal]}] \
  "[llength $macros] macros, [llength $illegal] illegal[expr {[llength $illegal] ? ": [lrange $illegal 0 2]" : ""}]"

if {[catch { check_placement } message]} {
  result placement 0 "check_placement: $message"
} else {
  result placement 1 "check_placement is clean"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off their net[expr {[llength $loose] ? ": [lrange $loose 0 2]" : ""}]"

# M8 and M9 carry no resistance in the platform, and the grid check needs it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  if {[catch { check_power_grid -net $net_name } message]} {
    result grid_$net_name 0 "check_power_grid: $message"
  } else {
    result grid_$net_name 1 "every instance reaches the $net_name grid"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result unrouted [expr {![llength $unrouted]}] "[llength $unrouted] signal nets without wires[expr {[llength $unrouted] ? ": [lrange $unrouted 0 2]" : ""}]"

set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
result router_drc [expr {$violations == 0}] "$violations violations in [file tail $drc_report]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
if {[info exists ::env(RFD_SPEF)]} {
  read_spef $::env(RFD_SPEF)
  set parasitics [file tail $::env(RFD_SPEF)]
} else {
  # The timer only sees the extraction through a SPEF, so it is written
  # out and read back.
  set spef $::env(RFD_REPORTS)/flow_check_${mode}_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
}
set side  [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set key   flow_${check}_$mode
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set detail [format "%s %s %s: worst %.1f ps, total %.1f ps (%s)" $check $mode $corner $worst $total $parasitics]
if {$worst >= 0} {
  result $check 1 $detail
} elseif {[dict exists $pending $key]} {
  result $check 1 "$detail, listed in signoff/pending as $key"
} else {
  result $check 0 "$detail, not listed in signoff/pending as $key"
}

finish
