# ============================================================================
# regions.tcl  Register file and lane heads as placement groups
# ============================================================================

source $::env(RFD_ROOT)/flow/regions.tcl

# Each bit of the tile-buffer read drives the tile register of all four
# lanes with no spare cycle, so the four parse units, which hold the tile
# registers and the parse loop, share one band under the tile-buffer
# macros. The rest of each lane follows them west to the register file.
set head_density 0.60
set head_margin  12.0

set heads {}
set head_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[[0-9]+\\?\]\.u_lane\.u_parse\.} [$inst getName]]} continue
  lappend heads $inst
  set master [$inst getMaster]
  set head_area [expr {$head_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $heads]} {
  utl::error FLW 531 "regions: no cell of a lane's parse unit found"
}

set tile_left   [$core xMax]
set tile_right  0
set tile_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set tile_left   [expr {min($tile_left, [$box xMin])}]
  set tile_right  [expr {max($tile_right, [$box xMax])}]
  set tile_bottom [expr {min($tile_bottom, [$box yMin])}]
}

set head_left   [expr {double($tile_left) / $dbu - $head_margin}]
set head_right  [expr {min(double($tile_right) / $dbu + $head_margin, double([$core xMax]) / $dbu)}]
set head_top    [expr {double($tile_bottom) / $dbu - 1.0}]
set head_height [expr {$head_area / $head_density / ($head_right - $head_left)}]
set head_lower  [expr {$head_top - $head_height}]

set head_region [odb::dbRegion_create $block lane_heads]
$head_region setRegionType INCLUSIVE
odb::dbBox_create $head_region [expr {round($head_left / $site_width) * round($site_width * $dbu)}] \
                               [expr {round($head_lower / $row_height) * round($row_height * $dbu)}] \
                               [expr {round($head_right / $site_width) * round($site_width * $dbu)}] \
                               [expr {round($head_top / $row_height) * round($row_height * $dbu)}]
set head_group [odb::dbGroup_create $head_region lane_heads]
foreach inst $heads {
  $head_group addInst $inst
}
puts [format "rfd region lane_heads: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" \
  [llength $heads] $head_area $head_left $head_lower $head_right $head_top]
