# ============================================================================
# macro_hold.tcl  Hold cells of macro inputs into the pin channels
# ============================================================================

# Moves the cells that a hold repair put in front of a macro input next to
# the input, in the channel beside the pins. The cells named in before are
# left where they stand. The soft blockages keep the channels clear for them.
proc place_macro_hold_cells {before} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set west [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])}]
      set net [$iterm getNet]
      set offset 1
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || [dict exists $before [$driver getName]]} break
        set width [[$driver getMaster] getWidth]
        set step [expr {round($offset * $dbu)}]
        set x [expr {$west ? [$macro_box xMin] - $step - $width : [$macro_box xMax] + $step}]
        $driver setLocation $x [$pin_box yMin]
        incr moved
        set offset [expr {$offset >= 4 ? 1 : $offset + 1}]
        set net [[lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
      }
    }
  }
  return $moved
}
