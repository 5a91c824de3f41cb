# ============================================================================
# clock_report.tcl  Insertion delay, skew and port-register skew
# ============================================================================
#
# RFD_DEF=.../4_cts.def RFD_CORNER=slow|typical|fast [RFD_SPEF=...]
# [RFD_SDC=constraints/rfd_func.sdc] openroad -exit scripts/clock_report.tcl
#
# Exits 1 when a register on a port path is over 30 ps from its clock's mean
# arrival, when a clock pin's slew is over 60 ps at the typical corner, and
# when the report cannot be made.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
set sdc      [expr {[info exists ::env(RFD_SDC)] ? $::env(RFD_SDC) : "constraints/rfd_func.sdc"}]
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set port_skew_limit 30.0
set slew_limit      60.0
set slew_corner     typical

proc fail {message} {
  puts "FAIL clock_report: $message"
  puts "clock_report: 0 passed, 1 failed"
  exit 1
}

if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "RFD_CORNER '$corner' is none of slow, typical, fast"
}
if {![info exists ::env(RFD_DEF)] || ![file readable $::env(RFD_DEF)]} {
  fail "RFD_DEF is not set or not readable"
}
set suffix [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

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

# The port budgets count from the mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(RFD_SPEF)]} {
  read_spef $::env(RFD_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock arrival and slew at every clock pin
# ----------------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

set registers [dict create]
set macros    [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set time [arrival $pin]
  if {$time eq ""} continue
  if {[string match fakeregfile* $master]} {
    dict set macros $clock [get_full_name $pin] $time
  } else {
    dict set registers $clock [get_full_name $pin] $time
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {![dict size $registers]} {
  fail "no clocked register found in $::env(RFD_DEF)"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Registers and macros reached from a port through logic alone, forward
# from an input and backward from an output. Clock gates end a search.
proc reached {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        if {![string match ICG* [$master getName]]} { lappend found $inst }
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  return $found
}

# Scan and clock ports are left out: scan_en is held by case analysis and
# the chains are timed in the shift mode.
set port_registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match scan_* $name] || [llength [get_clocks -quiet $name]]} continue
  foreach inst [reached $bterm] {
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock]} continue
      dict set port_registers [get_full_name $pin] $name
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock report, $corner corner, [file tail $::env(RFD_DEF)], [file tail $sdc]"
puts ""
puts [format "%-10s %8s %9s %9s %9s %9s" clock registers "mean ps" "min ps" "max ps" "skew ps"]
set failures {}
set worst_port_skew 0.0
foreach clock [dict keys $registers] {
  set times [dict values [dict get $registers $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-10s %8d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $mean $low $high [expr {$high - $low}]]
  dict set means $clock $mean
}
puts ""
puts [format "%-10s %8s %9s %9s" clock macros "min ps" "max ps"]
foreach clock [dict keys $macros] {
  set times [dict values [dict get $macros $clock]]
  set mean [dict get $means $clock]
  puts [format "%-10s %8d %9.1f %9.1f   (from the register mean %+.1f to %+.1f)" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

puts ""
set worst_port_pin ""
foreach {clock_pin port} $port_registers {
  set found 0
  foreach clock [dict keys $registers] {
    foreach group [list $registers $macros] {
      if {[dict exists $group $clock $clock_pin]} {
        set gap [expr {[dict get $group $clock $clock_pin] - [dict get $means $clock]}]
        set found 1
      }
    }
  }
  if {!$found} continue
  if {abs($gap) > abs($worst_port_skew)} {
    set worst_port_skew $gap
    set worst_port_pin "$clock_pin ($port)"
  }
  if {abs($gap) > $port_skew_limit} {
    lappend failures [format "%s (%s) %+.1f ps from the mean" $clock_pin $port $gap]
  }
}
puts [format "port registers      %d, worst %+.1f ps from the mean at %s" [dict size $port_registers] $worst_port_skew $worst_port_pin]
puts [format "clock pin slew      worst %.1f ps at %s" $worst_slew $worst_slew_pin]
puts ""

set passed 0
set failed 0
if {[llength $failures]} {
  puts "FAIL port_skew   [llength $failures] registers on port paths over $port_skew_limit ps from the mean:"
  foreach line [lrange $failures 0 9] { puts "       $line" }
  incr failed
} else {
  puts "PASS port_skew   within $port_skew_limit ps of the mean"
  incr passed
}
if {$corner eq $slew_corner} {
  if {$worst_slew > $slew_limit} {
    puts "FAIL clock_slew  [format %.1f $worst_slew] ps, limit $slew_limit ps"
    incr failed
  } else {
    puts "PASS clock_slew  [format %.1f $worst_slew] ps, limit $slew_limit ps"
    incr passed
  }
}
puts "clock_report: $passed passed, $failed failed"
exit [expr {$failed > 0}]
