# ============================================================================
# placed_timing.tcl  Timing of a layout DEF at one corner, by unit
# ============================================================================
#
# RFD_DEF=... RFD_CORNER=slow|fast RFD_SDC=constraints/rfd_func.sdc
# openroad -exit scripts/placed_timing.tcl
#
# Wires are estimated from the placement; clocks are ideal before the tree.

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
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Unit of a pin: the first level of its instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
  return "top"
}

proc by_unit {side count} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack 1 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      dict set worst $key [lreplace [dict get $worst $key] 1 1 [expr {[lindex [dict get $worst $key] 1] + 1}]]
    }
  }
  puts [format "%-36s %9s %6s  %s" "start unit -> end unit" "slack" "ends" "worst path"]
  foreach {key entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack ends start end
    puts [format "%-36s %9.1f %6d  %s -> %s" $key $slack $ends $start $end]
  }
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
puts "corner $corner, constraints $sdc"
puts [format "worst slack %s  %.1f ps" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts [format "total negative slack %s  %.1f ps" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
puts ""
by_unit $side 2000
puts ""
report_checks -path_delay $side -group_path_count 2 -fields {fanout cap slew} -digits 1

# Tile-buffer read to the lanes' tile registers, which has no spare cycle
set tile_ends [get_pins -quiet -hierarchical {g_lane*.u_lane.u_parse.tile*/D}]
set tile_starts [get_cells -quiet -hierarchical {u_tbuf.g_macro*}]
if {[llength $tile_ends] && [llength $tile_starts]} {
  set worst [lindex [find_timing_paths -path_delay $side -from $tile_starts -to $tile_ends -group_path_count 1] 0]
  puts ""
  puts [format "tile read: %d tile-register inputs, worst slack %s %.1f ps" [llength $tile_ends] $side [get_property $worst slack]]
  report_checks -path_delay $side -from $tile_starts -to $tile_ends -fields {fanout cap slew} -digits 1
} else {
  puts "tile read: no tile registers or tile-buffer macros found"
}
