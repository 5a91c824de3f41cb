# ============================================================================
# pins.tcl  Pin placement in the order of the pin-order file
# ============================================================================
#
# North pins are on M5, west pins on M4, each on a routing track.

source $::env(RFD_ROOT)/flow/north_band.tcl

set die        [$block getDieArea]
set die_top    [expr {double([$die yMax]) / $dbu}]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_middle [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]

set vertical_pitch    0.048
set vertical_offset   0.012
set horizontal_pitch  0.048
set horizontal_offset 0.012

# Spread a group evenly between two x positions, each pin on an M5 track
proc place_north {pins left right} {
  upvar die_top die_top vertical_pitch pitch vertical_offset offset
  set count [llength $pins]
  set step [expr {$count > 1 ? ($right - $left) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set x [expr {$left + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.120}]] -pin_size {0.024 0.240}
    incr index
  }
}

# Stack a group on the west edge from y downward (step < 0) or upward
proc place_west {pins y step} {
  upvar die_left die_left horizontal_pitch pitch horizontal_offset offset
  foreach pin $pins {
    set snapped [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer M4 -location [list [expr {$die_left + 0.120}] $snapped] -pin_size {0.240 0.024}
    set y [expr {$y + $step}]
  }
}

# North edge, west to east
set request   [dict get $pin_groups request]
set window    [dict get $pin_groups window]
set axi_read  [dict get $pin_groups axi_read]
set east_pins [concat [dict get $pin_groups axi_address] [dict get $pin_groups watermark]]
place_north $request   $request_left [expr {$request_left + $request_span - $pin_pitch}]
place_north $window    $window_left  [expr {$window_left + $window_row}]
place_north $axi_read  $tile_left    [expr {$tile_left + $tile_row}]
place_north $east_pins $east_left    [expr {$east_left + $east_span - $pin_pitch}]

# West edge: the clock at mid-edge, reset and ring above it, scan below
place_west [dict get $pin_groups clock] $die_middle 0
place_west [dict get $pin_groups reset] [expr {$die_middle + 2.0}] 0
place_west [lreverse [dict get $pin_groups ring]] [expr {$die_middle + 6.0}] 0.48
place_west [dict get $pin_groups scan] [expr {$die_middle - 2.0}] -0.48
