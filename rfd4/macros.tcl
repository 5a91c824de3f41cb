# ============================================================================
# macros.tcl  Macro row of rfd4, tile macros on release 1.1's track offsets
# ============================================================================

source $::env(RFD_ROOT)/flow/macros.tcl

# At the wider outline two tile-buffer macros came to other offsets from the
# M4 and M5 tracks than in release 1.1, and the router left 741 violations
# along their pin edges against the macros' M4 supply bars. Each tile macro
# is moved by whole sites to the offset, modulo 0.432 um (the common period
# of the sites and the M4 and M5 tracks), that its orientation had in the
# routed release 1.1: 0.162 um mirrored and 0.378 um unmirrored.
set track_period 432
set release_offset {MY 162 R0 378}
set site_dbu [expr {round($site_width * $dbu)}]

foreach name $tile_macros {
  set inst   [$block findInst $name]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set want  [dict get $release_offset $orient]
  set shift 0
  foreach sites {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    if {(($x + $sites * $site_dbu) % $track_period + $track_period) % $track_period == $want} {
      set shift $sites
      break
    }
  }
  if {($x + $shift * $site_dbu) % $track_period != $want} {
    utl::error FLW 521 "macros: no site shift puts $name on offset $want"
  }
  if {$shift != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift * $site_dbu}] $y
    $inst setPlacementStatus FIRM
  }
  puts [format "rfd macros: %s moved %d sites to x %.3f" $name $shift [expr {double($x + $shift * $site_dbu) / $dbu}]]
}

# Channel blockages again, from the final macro edges
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
foreach names [list $window_macros $tile_macros] {
  foreach {west east} $names {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    create_blockage -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
                                  [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]] -soft
  }
}
