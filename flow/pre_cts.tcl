# ============================================================================
# pre_cts.tcl  Clock wires on M5, macro clock pins set aside
# ============================================================================

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# at 19 ohm/um, so it is estimated there.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own that arrives well ahead
# of the registers. Their clock pins are taken off the clock net here, and
# post_cts.tcl hangs them on the register tree.
set ::macro_clock_pins {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

# Every macro has a read and a write clock.
if {[llength $::macro_clock_pins] != 2 * $macros} {
  utl::error FLW 550 "pre_cts: [llength $::macro_clock_pins] clock pins found on $macros macros"
}
puts "rfd pre_cts: [llength $::macro_clock_pins] macro clock pins set aside"
