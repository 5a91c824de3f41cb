# ============================================================================
# regions.tcl  Register file as one placement group
# ============================================================================
#
# The register file (u_sbrf) sits in one region under the east end of the
# window buffer, beside the lanes under the tile buffer and the aligner to
# its west. Other cells may share the region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set density    0.60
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

# Corner under the last window-buffer macro
set window_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend window_macros $inst }
}
set right  0
set bottom [$core yMax]
foreach inst $window_macros {
  set box [$inst getBBox]
  set right  [expr {max($right, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMin])}]
}
set top [expr {double($bottom) / $dbu - 1.0}]
set right [expr {double($right) / $dbu}]

# Four fifths of the south band high, as wide as the area needs
set height [expr {0.8 * ($top - double([$core yMin]) / $dbu)}]
set width  [expr {$area / $density / $height}]
set left   [expr {$right - $width}]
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
