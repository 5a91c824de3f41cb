# ============================================================================
# macro_hold.tcl  Hold cells: macro channels and slew limits
# ============================================================================

# Moves the cells that a hold repair put in front of a macro input next to
# the input, in the channel beside the pins. The cells named in before are
# left where they stand. The soft blockages keep the channels clear for them.
# A cell whose loads span more than one pin channel stays where the repair
# put it. Moved beside one channel, it would drive a long wire to the pins
# of the next one.
proc load_span {net} {
  set low  1e18
  set high -1e18
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set low  [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  expr {$high - $low}
}

proc place_macro_hold_cells {before} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set channel_span [expr {8 * $dbu}]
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
        if {[load_span $net] > $channel_span} break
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

# Hold repair sizes its delay cells at the fast corner alone, so a cell in
# front of several macro inputs can break the slew limit at SS. The limits
# are repaired again with the new delay cells held, so that their loads get
# buffers and the cells are not swapped for faster ones.
proc repair_design_holding {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
    lappend held [$inst getName]
  }
  if {[llength $held]} { set_dont_touch [get_cells $held] }
  repair_design
  if {[llength $held]} { unset_dont_touch [get_cells $held] }
  return [llength $held]
}
