# ============================================================================
# outline.tcl  Outline of a level from its synthesized netlist
# ============================================================================
#
# RFD_NETLIST=.../recifo_rfd.v openroad -exit scripts/outline.tcl
#
# The rule of release 1.0: a 2:1 die with its long edge north, the core
# 1.08 um inside it, and the standard cells entering floorplanning (each
# flop counted as its scan twin) plus the macros at 62 % of the core. The
# die height is a whole number of 0.27 um rows, so the width is a multiple
# of 0.54 um; the smallest width at or under 62 % is taken. Cells are also
# counted by unit, the unit being the instance path up to its first '/'
# or '.', with the lanes under g_lane[N].

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(RFD_NETLIST)
link_design recifo_rfd

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Areas, with each flop counted as its scan twin, in total and by unit
set cells 0
set cell_area 0.0
set macro_area 0.0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set flop 0
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set flop 1
  }
  set area [master_area $master $dbu]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^(g_lane\[[0-9]+\])} $name -> unit]} {
  } elseif {[regexp {^([^/.]+)[/.]} $name -> unit]} {
  } else {
    set unit top
  }
  if {![dict exists $units $unit]} { dict set units $unit [list 0 0 0.0] }
  lassign [dict get $units $unit] count flops sum
  dict set units $unit [list [incr count] [incr flops $flop] [expr {$sum + $area}]]
}

puts [format "outline: %d cells, %.1f um2 of cells with scan flops, %.1f um2 of macros" $cells $cell_area $macro_area]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] count flops sum
  puts [format "unit %-14s %7d cells %6d flops %9.1f um2" $unit $count $flops $sum]
}

# Smallest die at or under 62 %
set margin 1.08
set target [expr {($cell_area + $macro_area) / 0.62}]
set width  0.54
while {($width - 2 * $margin) * ($width / 2 - 2 * $margin) < $target || $width < 10} {
  set width [expr {$width + 0.54}]
}
set height [expr {$width / 2}]
set core   [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "outline: core at 62 %% = %.1f um2" $target]
puts [format "outline: die %.3f x %.3f um = %.1f um2, core %.1f um2, utilization %.2f %%" \
  $width $height [expr {$width * $height}] $core [expr {100 * ($cell_area + $macro_area) / $core}]]
