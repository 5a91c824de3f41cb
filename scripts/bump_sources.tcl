# ============================================================================
# bump_sources.tcl  Supply feed points under the M9 bump sites
# ============================================================================
#
# RFD_DEF=.../2_floorplan.def openroad -exit scripts/bump_sources.tcl
#
# Prints the [power] sources of signoff/rfd.toml. Each rail has a bump site
# every 40 um in x and y, the two rails offset by half a pitch, and the whole
# array centred on the die. A bump feeds its rail's M9 straps wherever they
# run under its 16 um pad. The pad touches a strap along the whole length
# under it, so a point is set every 1.6 um on the strap's centre line.

set platform $::env(FLOW_HOME)/platforms/asap7
set pitch    40.0
set pad      16.0
set step     1.6

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# M9 straps of each rail: centre x, bottom and top
set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $rail [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength [dict get $straps $rail]]} {
    puts stderr "bump_sources: $rail has no M9 strap in $::env(RFD_DEF)"
    exit 1
  }
}

# Sites on a half-pitch grid, VDD where both indices are even and VSS where
# both are odd, centred on the die
set columns [expr {int(floor(($width - $pad) / ($pitch / 2))) + 1}]
set rows    [expr {int(floor(($height - $pad) / ($pitch / 2))) + 1}]
set left    [expr {($width - ($columns - 1) * $pitch / 2) / 2}]
set bottom  [expr {($height - ($rows - 1) * $pitch / 2) / 2}]

puts "# Feed points written by scripts/bump_sources.tcl from [file tail $::env(RFD_DEF)]"
puts "# (die [format %.2f $width] x [format %.2f $height] um, sites every $pitch um per rail, $pad um pads)."
foreach rail {VDD VSS} {
  set points {}
  set sites 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set parity [expr {$rail eq "VDD" ? 0 : 1}]
      if {$column % 2 != $parity || $row % 2 != $parity} continue
      set x [expr {$left + $column * $pitch / 2}]
      set y [expr {$bottom + $row * $pitch / 2}]
      set found 0
      foreach strap [dict get $straps $rail] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $pad / 2} continue
        for {set point_y [expr {$y - $pad / 2 + $step / 2}]} {$point_y < $y + $pad / 2} \
            {set point_y [expr {$point_y + $step}]} {
          if {$point_y - $step / 2 < $low || $point_y + $step / 2 > $high} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set found 1
        }
      }
      incr sites $found
    }
  }
  puts "# $rail: $sites sites, [llength $points] points"
  puts "sources.$rail = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
