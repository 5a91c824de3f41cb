# ============================================================================
# regfile_report.tcl  Register file area, SLVT count and path slack
# ============================================================================
#
# RFD_DEF=... [RFD_CORNER=slow] [RFD_SDC=constraints/rfd_func.sdc]
# openroad -exit scripts/regfile_report.tcl
#
# Write paths end at a register of u_sbrf. Read paths pass through u_sbrf and
# end outside it, from its entries or from the aligner's entry select. Wires
# are estimated from the placement unless RFD_SPEF gives extracted ones.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
set sdc      [expr {[info exists ::env(RFD_SDC)] ? $::env(RFD_SDC) : "constraints/rfd_func.sdc"}]
set suffix   [dict get {slow SS fast FF} $corner]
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
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  if {![string match u_sbrf.* [$inst getName]]} continue
  set master [$inst getMaster]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cells == 0} {
  puts "regfile_report: no cell of u_sbrf in $::env(RFD_DEF)"
  exit 1
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Read paths end mostly at the window-buffer macros, which are no registers
# to the timer, so their inputs are added to the ends outside.
set inside  {}
set outside {}
foreach pin [all_registers -data_pins] {
  if {[string match u_sbrf.* [get_full_name $pin]]} { lappend inside $pin } else { lappend outside $pin }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend outside {*}[get_pins -quiet -filter "direction == input" [$inst getName]/*]
}
set through [get_cells u_sbrf.*]
set side [expr {$corner eq "slow" ? "max" : "min"}]

proc worst {paths} {
  if {![llength $paths]} { return [list none - -] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] \
       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set write [worst [find_timing_paths -path_delay $side -to $inside -group_path_count 1 -sort_by_slack]]
set read  [worst [find_timing_paths -path_delay $side -through $through -to $outside -group_path_count 1 -sort_by_slack]]

puts "Register file u_sbrf, $corner corner, [file tail $sdc]"
puts [format "  %-22s %s" cells $cells]
puts [format "  %-22s %.1f um2" area $area]
puts [format "  %-22s %d (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "  %-22s %s ps  %s -> %s" "write slack ($side)" {*}$write]
puts [format "  %-22s %s ps  %s -> %s" "read slack ($side)" {*}$read]
