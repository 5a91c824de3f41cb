# ============================================================================
# north_band.tcl  Column plan of the north band for pins and macros
# ============================================================================
#
# West to east: request pins, the window-buffer macros under the window pins,
# the tile-buffer macros under the AXI read pins, then the AXI address and
# watermark pins. Sourced by pins.tcl and macros.tcl.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Sizes (um)
set pin_channel  6.0
set back_gap     2.0
set north_strip  6.0
set pin_pitch    0.144
set window_macro [$db findMaster fakeregfile_64x64]
set tile_macro   [$db findMaster fakeregfile_128x64]
set window_macro_width [expr {double([$window_macro getWidth]) / $dbu}]
set tile_macro_width   [expr {double([$tile_macro getWidth]) / $dbu}]

# Pins by group, from the pin-order file
set pin_groups [dict create]
set order_file [open $::env(RFD_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge group pin
  dict lappend pin_groups $group $pin
}
close $order_file

# Column widths
set window_row [expr {10 * $window_macro_width + 5 * $pin_channel + 4 * $back_gap}]
set tile_row   [expr {4 * $tile_macro_width + 2 * $pin_channel + $back_gap}]
set request_span [expr {[llength [dict get $pin_groups request]] * $pin_pitch}]
set east_span    [expr {([llength [dict get $pin_groups axi_address]] + [llength [dict get $pin_groups watermark]]) * $pin_pitch}]

# The width left over is shared by the three gaps between the columns.
set spare [expr {($core_right - $core_left) - 2.0 - $request_span - $window_row - $tile_row - $east_span}]
if {$spare < 0} {
  utl::error FLW 510 "north band: [expr {-$spare}] um short for the macro rows and pins"
}
set gap [expr {$spare / 3}]

set request_left [expr {$core_left + 1.0}]
set window_left  [expr {$request_left + $request_span + $gap}]
set tile_left    [expr {$window_left + $window_row + $gap}]
set east_left    [expr {$tile_left + $tile_row + $gap}]
