# ============================================================================
# floorplan.tcl  Frozen die and core, with the utilization they give
# ============================================================================
#
# The die is the frozen outline of flow/config.mk, with the core 1.08 um
# inside it. The utilization counts each flop as its scan twin.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan's timing repair runs before the flow bars any cell.
set_dont_use $::env(DONT_USE_CELLS)

# Outline
foreach name {RFD_DIE_WIDTH RFD_DIE_HEIGHT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "rfd floorplan: $name is not set to a size in um"
  }
}
set width  $::env(RFD_DIE_WIDTH)
set height $::env(RFD_DIE_HEIGHT)
set margin 1.08

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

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

# Report
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set report [open $::env(REPORTS_DIR)/rfd_floorplan.txt w]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "core_area_um2      %10.1f" $core_area]
puts $report [format "die_um             %10.3f x %.3f" $width $height]
puts $report [format "utilization_pct    %10.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts "rfd floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
