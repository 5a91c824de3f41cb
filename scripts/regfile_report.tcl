# ============================================================================
# regfile_report.tcl  Register file area, SLVT count and path slack
# ============================================================================
#
# RFD_DEF=... [RFD_CORNER=slow] [RFD_SDC=constraints/rfd_func.sdc]
# [RFD_SPEF=...] openroad -exit scripts/regfile_report.tcl
#
# The register file is the entries and the write side, which carry the
# names u_sbrf.*, and the four read ports. After flattening, the read
# selects and the read-address adds carry other units' names, so the read
# ports are found from the netlist instead:
#
# - read ends: the data inputs of registers and macros outside u_sbrf that
#   the entries reach through logic alone (the window-buffer macros' write
#   data and the output buffer's error register);
# - read-port cells: all logic in the fan-in of the read ends, back to the
#   first register;
# - read starts: the registers at the far side of that logic, which are the
#   entries and the read-address register.
#
# Write paths end at a register of u_sbrf; read paths run from a read start
# to a read end. The slow corner gives setup slack, the fast corner hold
# slack. Wires are estimated from the placement unless RFD_SPEF gives
# extracted ones. Exits 1 when a part of the register file is not found or
# a read start is neither an entry nor the read-address register.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
set sdc      [expr {[info exists ::env(RFD_SDC)] ? $::env(RFD_SDC) : "constraints/rfd_func.sdc"}]
set suffix   [dict get {slow SS fast FF} $corner]
suppress_message STA 1212

# The database gives names with escaped brackets, the timer without.
proc plain {name} { string map {\\ ""} $name }

proc fail {message} {
  puts "regfile_report: $message"
  exit 1
}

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

# A routed layout, given with its SPEF, has a clock tree, so its clocks are
# propagated and the port budgets count from the mean arrival.
set routed [info exists ::env(RFD_SPEF)]
set ::clock_tree_built $routed
read_sdc $sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RFD_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers and macros end a walk through logic. Clock gates count as
# registers.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# Data inputs of a register or macro: all signal inputs but the clock, scan
# and clock-gate pins
proc is_data_input {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
  expr {$pin ni {CLK CK SI SE ENA SE_N GCLK} && ![string match *clk* $pin]}
}

proc in_sbrf {inst} { string match u_sbrf.* [$inst getName] }

# Read ends: forward from the outputs of u_sbrf's registers through logic to
# the data inputs of registers and macros outside u_sbrf.
set ends    [dict create]
set seen    [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[in_sbrf $inst] && [is_register $inst] && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {![in_sbrf $inst] && [is_data_input $iterm]} {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
    }
  }
}
if {![dict size $ends]} { fail "no read end: the registers of u_sbrf reach no register or macro outside it" }

# Read-port cells and read starts: back from the read ends through logic to
# the first register.
set read_cells [dict create]
set starts     [dict create]
set seen       [dict create]
set pending    [lmap iterm [dict values $ends] { $iterm getNet }]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { fail "read port reaches the input port [$bterm getName]" }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set starts [$inst getName] $inst
      continue
    }
    if {[dict exists $read_cells [$inst getName]]} continue
    dict set read_cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending [$input getNet] }
    }
  }
}

# The read starts are the entries, in u_sbrf, and the read-address register
# of dispatch, which holds the window's first entry.
set entries {}
set address {}
set others  {}
foreach name [dict keys $starts] {
  if {[string match u_sbrf.* $name]} {
    lappend entries $name
  } elseif {[string match u_disp.delay_slot* $name]} {
    lappend address $name
  } else {
    lappend others $name
  }
}
if {[llength $others]} {
  fail "[llength $others] read starts are neither entries nor the read-address register, e.g. [plain [lindex $others 0]]"
}
if {![llength $entries] || ![llength $address]} {
  fail "read starts: [llength $entries] entries and [llength $address] read-address registers"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Area and SLVT count of a set of instances
proc tally {insts} {
  global dbu
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst $insts {
    set master [$inst getMaster]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $cells $slvt $area
}

set sbrf_insts {}
foreach inst [$block getInsts] {
  if {[in_sbrf $inst]} { lappend sbrf_insts $inst }
}
if {![llength $sbrf_insts]} { fail "no cell of u_sbrf in $::env(RFD_DEF)" }
set select_insts {}
foreach {name inst} $read_cells {
  if {![in_sbrf $inst]} { lappend select_insts $inst }
}
lassign [tally $sbrf_insts] sbrf_cells sbrf_slvt sbrf_area
lassign [tally $select_insts] select_cells select_slvt select_area
set cells [expr {$sbrf_cells + $select_cells}]
set slvt  [expr {$sbrf_slvt + $select_slvt}]
set area  [expr {$sbrf_area + $select_area}]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The timer's objects, matched to the netlist's by name
set end_set [dict create]
foreach name [dict keys $ends] { dict set end_set [plain $name] 1 }
set write_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_sbrf.* [get_full_name $pin]]} { lappend write_ends $pin }
}
set read_end_pins {}
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -filter "direction == input" -of_objects $macros]] {
  if {[dict exists $end_set [get_full_name $pin]]} { lappend read_end_pins $pin }
}
set entry_cells   {}
set address_cells {}
set entry_set     [dict create]
set address_set   [dict create]
foreach name $entries { dict set entry_set [plain $name] 1 }
foreach name $address { dict set address_set [plain $name] 1 }
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[dict exists $entry_set $name]} { lappend entry_cells $cell }
  if {[dict exists $address_set $name]} { lappend address_cells $cell }
}
foreach {what found wanted} [list "write ends" [llength $write_ends] 1 \
                                  "read ends" [llength $read_end_pins] [dict size $ends] \
                                  "entries" [llength $entry_cells] [llength $entries] \
                                  "read-address registers" [llength $address_cells] [llength $address]] {
  if {$found < $wanted || $found == 0} { fail "the timer finds $found of $wanted $what" }
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
proc worst {paths} {
  if {![llength $paths]} { fail "no timed path" }
  set path [lindex $paths 0]
  list [format %+.1f [get_property $path slack]] \
       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set write        [worst [find_timing_paths -path_delay $side -to $write_ends -group_path_count 1 -sort_by_slack]]
set read_entry   [worst [find_timing_paths -path_delay $side -from $entry_cells -to $read_end_pins -group_path_count 1 -sort_by_slack]]
set read_address [worst [find_timing_paths -path_delay $side -from $address_cells -to $read_end_pins -group_path_count 1 -sort_by_slack]]

# Read ends by kind
set macro_ends 0
foreach iterm [dict values $ends] {
  if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_ends }
}

puts "Register file, $corner corner, [file tail $sdc]"
puts [format "  %-32s %d (%d in u_sbrf, %d in the read ports)" cells $cells $sbrf_cells $select_cells]
puts [format "  %-32s %.1f um2 (%.1f in u_sbrf, %.1f in the read ports)" area $area $sbrf_area $select_area]
puts [format "  %-32s %d (%.1f %%; %d in u_sbrf, %d in the read ports)" "SLVT cells" $slvt \
        [expr {100.0 * $slvt / $cells}] $sbrf_slvt $select_slvt]
puts [format "  %-32s %d entry registers, %d read-address registers" "read starts" [llength $entries] [llength $address]]
puts [format "  %-32s %d macro data inputs, %d register inputs" "read ends" $macro_ends [expr {[dict size $ends] - $macro_ends}]]
puts [format "  %-32s %s ps  %s -> %s" "write slack ($side)" {*}$write]
puts [format "  %-32s %s ps  %s -> %s" "read slack from entries ($side)" {*}$read_entry]
puts [format "  %-32s %s ps  %s -> %s" "read slack from address ($side)" {*}$read_address]
