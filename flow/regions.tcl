# ============================================================================
# regions.tcl  Register file as one placement group
# ============================================================================
#
# The register file (u_sbrf) sits in one band under the window-buffer row,
# with the lanes below and east of it under the tile buffer. Other cells may
# share the region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set density    0.45
set site_width 0.054
set row_height 0.27

# Members and their area
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match u_sbrf.* [$inst getName]]} continue
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $members]} {
  utl::error FLW 530 "regions: no cell of u_sbrf found"
}

# Extent of the window-buffer row
set window_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend window_macros $inst }
}
set row_left  [$core xMax]
set row_right 0
set bottom    [$core yMax]
foreach inst $window_macros {
  set box [$inst getBBox]
  set row_left  [expr {min($row_left, [$box xMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  set bottom    [expr {min($bottom, [$box yMin])}]
}

# A band as wide as the row, 1 um under it, as high as the area needs at a
# density of 45 %. Bits 40r to 40r+39 of each entry hold sample row r, which
# the aligner writes into one quarter of the macros, so each slice of the
# register file can sit under its own macros and the 640 read bits run
# straight up. A band the full height of
# the south band split two lanes across it, and their nets overflowed the
# horizontal layers along its edges.
set left   [expr {double($row_left) / $dbu}]
set right  [expr {double($row_right) / $dbu}]
set top    [expr {double($bottom) / $dbu - 1.0}]
set height [expr {$area / $density / ($right - $left)}]
set lower  [expr {$top - $height}]

set region [odb::dbRegion_create $block u_sbrf]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left / $site_width) * round($site_width * $dbu)}] \
                          [expr {round($lower / $row_height) * round($row_height * $dbu)}] \
                          [expr {round($right / $site_width) * round($site_width * $dbu)}] \
                          [expr {round($top / $row_height) * round($row_height * $dbu)}]
set group [odb::dbGroup_create $region u_sbrf]
foreach inst $members {
  $group addInst $inst
}
puts [format "rfd region u_sbrf: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" [llength $members] $area $left $lower $right $top]
