# ============================================================================
# lane_paths.tcl  Slack of the paths that grow with the lane count
# ============================================================================
#
# RFD_DEF=.../6_final.def RFD_SPEF=.../SS.spef [RFD_CORNER=slow|fast]
# openroad -exit scripts/lane_paths.tcl
#
# Worst setup (slow) or hold (fast) slack, with extracted wires, of the
# tile-buffer read into the lanes' parse units, the lanes' writes into the
# register file and dispatch into the lanes.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
set suffix   [dict get {slow SS fast FF} $corner]
set side     [expr {$corner eq "slow" ? "max" : "min"}]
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
read_sdc constraints/rfd_func.sdc
read_spef $::env(RFD_SPEF)
set_propagated_clock [all_clocks]

# Start and end of each path group
set groups [list \
  "tile read"      [get_cells -hierarchical {u_tbuf.g_macro*}] [get_pins -hierarchical {g_lane*.u_lane.u_parse.*/D}] \
  "register write" [get_cells -hierarchical {g_lane*}]         [get_pins -hierarchical {u_sbrf.*/D}] \
  "dispatch"       [get_cells -hierarchical {u_disp.*}]        [get_pins -hierarchical {g_lane*/D}]]

set failed 0
foreach {name starts ends} $groups {
  if {![llength $starts] || ![llength $ends]} {
    puts "FAIL lane_paths: $name has no start or end point"
    set failed 1
    continue
  }
  set path [lindex [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL lane_paths: $name has no timed path"
    set failed 1
    continue
  }
  puts [format "lane_paths %-15s %s slack %7.1f ps, %s -> %s" $name $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit $failed
