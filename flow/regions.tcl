# ============================================================================
# regions.tcl  Register file as one placement group
# ============================================================================
#
# The register file (u_sbrf) sits in one region under the middle of the
# window buffer, with the aligner around it and the lanes to its east under
# the tile buffer. Other cells may share the region.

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

# Middle of the window-buffer row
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
set top    [expr {double($bottom) / $dbu - 1.0}]
set middle [expr {double($row_left + $row_right) / 2 / $dbu}]

# The whole south band high, as wide as the area needs at a density of 45 %.
# The read data fans out to all ten window macros, and about 1,800 nets leave
# the region. Under the east end of the row they all left westward and
# overflowed the horizontal layers along its edge; from the middle they split
# both ways, and the lower density leaves tracks for the nets that cross it.
set height [expr {$top - double([$core yMin]) / $dbu - 1.0}]
set width  [expr {$area / $density / $height}]
set left   [expr {$middle - $width / 2}]
set right  [expr {$middle + $width / 2}]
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
