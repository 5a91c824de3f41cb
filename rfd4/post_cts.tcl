# ============================================================================
# post_cts.tcl  Macro clocks on free leaves, port budgets and repair
# ============================================================================

# The step of release 1.1 (flow/post_cts.tcl) but for the choice of leaf
# below. Release 1.1 took the nearest leaf of any scan flop, which can be a
# leaf behind a clock gate or on ring_clk. In rfd4 it hung u_tbuf.g_macro[2]
# on a leaf behind a request-queue clock gate, and the layout netlist was no
# longer equal to the RTL. A macro now takes the nearest leaf that reaches
# the core_clk port through buffers alone.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clocks onto the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of the register tree, found from the scan flops' clock pins
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
}

proc free_core_leaf {leaf} {
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gated 0
dict for {leaf_name leaf} $leaves {
  if {![free_core_leaf $leaf]} {
    dict unset leaves $leaf_name
    incr gated
  }
}
if {![dict size $leaves]} {
  utl::error FLW 560 "post_cts: the register tree has no free core_clk leaf buffer"
}
puts "rfd post_cts: [dict size $leaves] free core_clk leaves, $gated gated or on ring_clk set aside"


# Each macro gets a buffer of its own in its pin channel, driven from the
# same net as the nearest leaf buffer, so that it is clocked with the
# registers around it. Its two clock pins load it with 50 fF, three times a
# leaf's load, so the buffer is the largest of the tree's cells.
set macro_insts [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]]
foreach name $macro_insts {
  set macro [$block findInst $name]
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm [lindex [lsearch -exact -inline -index 0 $::macro_clock_pins $name] 1]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best 1e18
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set master [$db findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_[llength [$block getInsts]]]
  set clock_net [odb::dbNet_create $block [$buffer getName]_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach entry [lsearch -exact -all -inline -index 0 $::macro_clock_pins $name] {
    [$macro findITerm [lindex $entry 1]] connect $clock_net
  }

  # Into the channel beside the pins: west of an R0 macro, east of an MY one
  set gap [expr {round(1.0 * $dbu)}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}
puts "rfd post_cts: [llength $macro_insts] macros hung on the register tree"

# Cells made by script, here and at the scan stitch, onto the supply nets
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(RFD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Setup repair, slow corner
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# ----------------------------------------------------------------------------
# Hold repair, fast corner
# ----------------------------------------------------------------------------

# The macro inputs need 50 ps of hold at every corner. The platform's delay
# cells (HB*xp67) fix that with fewer cells than buffers, so they are freed
# for this repair alone. With only the LVT ones free the repair still chose
# RVT buffers, so the RVT delay cells are freed as well.
source $::env(RFD_ROOT)/flow/macro_hold.tcl
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
puts "rfd post_cts: [place_macro_hold_cells $before] hold cells of macro inputs moved into the pin channels"

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
