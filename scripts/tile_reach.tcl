# ============================================================================
# tile_reach.tcl  Distance from the tile buffer to the lanes' tile registers
# ============================================================================
#
# RFD_DEF=.../3_3_place_gp.def [RFD_REACH_MAX=um] openroad -exit scripts/tile_reach.tcl
#
# Reads a globally placed layout, where each read-data pin of the tile
# buffer still drives the lanes directly, and gives the Manhattan distance
# from the pin to every cell it loads (tile registers and the qp select),
# by lane. With
# RFD_REACH_MAX set, a farthest register beyond it fails.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers loaded by each read-data pin
set reach [dict create]
set pins 0
foreach inst [$block getInsts] {
  if {![string match u_tbuf.* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    incr pins
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_parse\.} [$load getName] -> lane]} continue
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      dict lappend reach $lane $distance
    }
  }
}
if {$pins != 256 || [dict size $reach] == 0} {
  puts "FAIL tile_reach: $pins read-data pins, [dict size $reach] lanes loaded"
  exit 1
}

# Farthest and 90th percentile by lane
set farthest 0.0
foreach lane [lsort -integer [dict keys $reach]] {
  set sorted [lsort -real [dict get $reach $lane]]
  set count  [llength $sorted]
  set worst  [lindex $sorted end]
  set p90    [lindex $sorted [expr {int(0.9 * ($count - 1))}]]
  set farthest [expr {max($farthest, $worst)}]
  puts [format "tile_reach lane %d: %4d loads, 90th percentile %6.1f um, farthest %6.1f um" $lane $count $p90 $worst]
}
puts [format "tile_reach: farthest %.1f um" $farthest]

if {[info exists ::env(RFD_REACH_MAX)] && $::env(RFD_REACH_MAX) ne ""} {
  if {$farthest > $::env(RFD_REACH_MAX)} {
    puts [format "FAIL tile_reach: %.1f um beyond %.1f um" $farthest $::env(RFD_REACH_MAX)]
    exit 1
  }
  puts [format "PASS tile_reach: %.1f um within %.1f um" $farthest $::env(RFD_REACH_MAX)]
}
