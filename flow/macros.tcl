# ============================================================================
# macros.tcl  Macro row under the window and AXI read pins
# ============================================================================
#
# Pairs of macros face each other across a pin channel: the west macro is
# mirrored (MY) so that its pins, all on its west edge, turn east. Back to
# back the pairs are a halo apart. Bit order follows the pins, west to east.

source $::env(RFD_ROOT)/flow/north_band.tcl

set site_width 0.054
set row_height 0.27

# The macros by master and instance path
proc find_macros {block master_name path} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set window_macros [find_macros $block fakeregfile_64x64 u_obuf*]
set tile_macros   [find_macros $block fakeregfile_128x64 u_tbuf*]
if {[llength $window_macros] != 10 || [llength $tile_macros] != 4} {
  utl::error FLW 520 "macros: found [llength $window_macros] window and [llength $tile_macros] tile buffers"
}

# Left edge of the pins of a group
proc pins_left {block dbu pins} {
  set left 1e9
  foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set left [expr {min($left, double([$box xMin]) / $dbu)}]
  }
  return $left
}

# M5 tracks, which reach the macro pins from above
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]

# Shift in whole sites that puts an M5 track near the middle of the pin
# column. The supply bars of fakeregfile_128x64 start 24 nm past its pins,
# so a via on a track at the pins' inner edge breaks the spacing to them.
proc track_shift {master mirrored x_dbu site_dbu} {
  upvar m5_tracks m5_tracks
  set pin_left  1e9
  set pin_right -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_left  [expr {min($pin_left, [$shape xMin])}]
        set pin_right [expr {max($pin_right, [$shape xMax])}]
      }
    }
  }
  if {$mirrored} {
    lassign [list [expr {[$master getWidth] - $pin_right}] [expr {[$master getWidth] - $pin_left}]] pin_left pin_right
  }
  set room [expr {($pin_right - $pin_left) / 4}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
    set middle [expr {$x_dbu + $shift * $site_dbu + ($pin_left + $pin_right) / 2}]
    foreach track $m5_tracks {
      if {abs($track - $middle) <= $room} { return $shift }
    }
  }
  return 0
}

# Place one row of mirrored pairs from x, tops flush with y
proc place_row {block dbu names left top} {
  upvar site_width site_width row_height row_height pin_channel pin_channel back_gap back_gap core_left core_left core_bottom core_bottom m5_tracks m5_tracks
  set x $left
  foreach name $names {
    set inst   [$block findInst $name]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set west [expr {[lsearch -exact $names $name] % 2 == 0}]
    set snapped_x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set shift [track_shift [$inst getMaster] $west [expr {round($snapped_x * $dbu)}] [expr {round($site_width * $dbu)}]]
    set snapped_x [expr {$snapped_x + $shift * $site_width}]
    set snapped_y [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $snapped_x $snapped_y] -orientation [expr {$west ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + ($west ? $pin_channel : $back_gap)}]
  }
}

set macro_top [expr {$core_top - $north_strip}]
place_row $block $dbu $window_macros [pins_left $block $dbu [dict get $pin_groups window]]   $macro_top
place_row $block $dbu $tile_macros   [pins_left $block $dbu [dict get $pin_groups axi_read]] $macro_top

# Soft blockages keep logic out of the pin channels, which are left to the
# hold buffers of the macro inputs.
foreach names [list $window_macros $tile_macros] {
  foreach {west east} $names {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set box [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
                  [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
    create_blockage -region $box -soft
  }
}
