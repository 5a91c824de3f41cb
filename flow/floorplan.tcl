# ============================================================================
# floorplan.tcl  Die and core from the netlist's area
# ============================================================================
#
# The core holds the standard cells, with each flop counted as its scan twin,
# and the macros at 62 % utilization. The die is 2:1 with its long edge north.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan's timing repair runs before the flow bars any cell.
set_dont_use $::env(DONT_USE_CELLS)

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Outline
set utilization 0.62
set margin      1.08
set row_height  0.27
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The core is (2H - 2m) by (H - 2m); H is rounded up to whole rows.
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width  [expr {2 * $height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set report [open $::env(REPORTS_DIR)/rfd_floorplan.txt w]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "core_area_um2      %10.1f" [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]]
puts $report [format "die_um             %10.3f x %.3f" $width $height]
puts $report [format "utilization_pct    %10.2f" [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
close $report
puts "rfd floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
