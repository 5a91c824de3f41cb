# ============================================================================
# check_floorplan.tcl  Floorplan, pin, macro, scan and layer targets
# ============================================================================
#
# RFD_FLOORPLAN_DEF=.../2_1_floorplan.def RFD_PLACED_DEF=.../3_place.def
# [RFD_FLOW_CONFIG=rfd4/config.mk] openroad -exit scripts/check_floorplan.tcl
#
# Exits 1 on any failed check, and also when a check cannot run.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set passed   0
set failed   0

proc result {name ok detail} {
  global passed failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 62.0
set utilization_band   1.0
set halo               1.0
set least_channel      4.0
set north_strip        6.0
set core_chains        16
set top_signal_layer   M7

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# A derivative's own settings (RFD_FLOW_CONFIG) are read ahead of those of
# release 1.1, which it includes and overrides, so that they are found first.
set configs [list $root/flow/config.mk]
if {[info exists ::env(RFD_FLOW_CONFIG)] && $::env(RFD_FLOW_CONFIG) ne ""} {
  set configs [linsert $configs 0 $::env(RFD_FLOW_CONFIG)]
}
set config ""
foreach file $configs {
  if {[catch {
    set channel [open $file]
    append config [read $channel] "\n"
    close $channel
  } message]} {
    result settings 0 "[file tail $file] cannot be read: $message"
    finish
  }
}
proc setting {config name} {
  if {[regexp -line "^\\s*(?:export\\s+|override\\s+export\\s+)?$name\\s*=\\s*(.*)$" $config -> value]} {
    return [string trim $value]
  }
  return ""
}
result max_routing_layer [expr {[setting $config MAX_ROUTING_LAYER] eq $top_signal_layer}] \
  "MAX_ROUTING_LAYER is '[setting $config MAX_ROUTING_LAYER]', target $top_signal_layer"
result min_routing_layer [expr {[setting $config MIN_ROUTING_LAYER] eq "M2"}] \
  "MIN_ROUTING_LAYER is '[setting $config MIN_ROUTING_LAYER]'"
result corners [expr {[setting $config CORNERS] eq "slow fast"}] "CORNERS is '[setting $config CORNERS]'"

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

foreach name {RFD_FLOORPLAN_DEF RFD_PLACED_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result inputs 0 "$name is not set or not readable"
    finish
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Utilization at the floorplan, read from the DEF's rows and components with
# the LEF's sizes, so that one session holds only the placed design
set channel [open $::env(RFD_FLOORPLAN_DEF)]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
set left 1e18; set bottom 1e18; set right -1e18; set top -1e18
set rows [regexp -all -inline {ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+} $text]
foreach {- x y count step} $rows {
  set left   [expr {min($left, $x)}]
  set bottom [expr {min($bottom, $y)}]
  set right  [expr {max($right, $x + $count * $step)}]
  set top    [expr {max($top, $y + 0.27 * $def_units)}]
}
set core_area [expr {double($right - $left) * ($top - $bottom) / $def_units / $def_units}]
set used 0.0
set db [ord::get_db]
set lef_units [[$db getTech] getDbUnitsPerMicron]
foreach {- master} [regexp -all -inline {\n\s*- \S+ (\S+)} [string range $text [string first "COMPONENTS" $text] [string first "END COMPONENTS" $text]]] {
  set cell [$db findMaster $master]
  set used [expr {$used + double([$cell getWidth]) * [$cell getHeight] / $lef_units / $lef_units}]
}
set utilization [expr {100 * $used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.2f %% of %.0f um2 at the floorplan, target %.0f %%" $utilization $core_area $target_utilization]
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top
set ratio [expr {double($die_right - $die_left) / ($die_top - $die_bottom)}]
result outline [expr {abs($ratio - 2.0) < 0.002}] [format "die %.2f x %.2f um, ratio %.4f" \
  [expr {double($die_right - $die_left) / $def_units}] [expr {double($die_top - $die_bottom) / $def_units}] $ratio]
set die_width  [expr {double($die_right - $die_left) / $def_units}]
set die_height [expr {double($die_top - $die_bottom) / $def_units}]
set frozen_width  [setting $config RFD_DIE_WIDTH]
set frozen_height [setting $config RFD_DIE_HEIGHT]
result frozen_outline [expr {[string is double -strict $frozen_width] && [string is double -strict $frozen_height]
                             && abs($die_width - $frozen_width) < 0.0005 && abs($die_height - $frozen_height) < 0.0005}] \
  [format "die %.3f x %.3f um, frozen '%s' x '%s'" $die_width $die_height $frozen_width $frozen_height]

# The placed design
read_def $::env(RFD_PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set order {}
set channel [open $root/flow/pin_order.cfg]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend order $line
}
close $channel

set misplaced {}
set previous [dict create north -1e9 west 1e9]
foreach line $order {
  lassign $line edge group pin
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend misplaced "$pin missing"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$edge eq "north"} {
    set on_edge [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]
    set place [$box xMin]
    set ordered [expr {$place > [dict get $previous north]}]
  } else {
    set on_edge [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]
    set place [$box yMin]
    set ordered [expr {$place < [dict get $previous west]}]
  }
  if {!$on_edge} { lappend misplaced "$pin off the $edge edge or its layer" }
  if {!$ordered} { lappend misplaced "$pin out of order" }
  dict set previous $edge $place
}
set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
result pin_sides [expr {![llength $misplaced]}] "[llength $order] pins in the order file, [llength $misplaced] wrong[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
result pin_count [expr {$signal_ports == [llength $order]}] "$signal_ports signal ports, [llength $order] in the order file"

set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
result clock_pin [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $middle) <= [expr {[$block getDbUnitsPerMicron]}]}] \
  [format "core_clk %.2f um from the middle of the west edge" [microns [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $middle)}]]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set rows {}
foreach inst $macros {
  lappend rows [list $inst [[$inst getBBox] xMin]]
}
set rows [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }]
set counts [dict create]
foreach inst $rows { dict incr counts [[$inst getMaster] getName] }
result macro_count [expr {[dict get $counts fakeregfile_64x64] == 10 && [dict get $counts fakeregfile_128x64] == 4}] "$counts"

# Each macro's pin edge faces a channel at least least_channel wide: the west
# macro of a pair is MY, the east one R0.
set wrong {}
foreach {west east} $rows {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend wrong "[$west getName] [$west getOrient] / [$east getName] [$east getOrient]"
    continue
  }
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $least_channel} { lappend wrong "channel of [format %.2f $gap] um at [$west getName]" }
  if {[[$west getMaster] getName] ne [[$east getMaster] getName]} { lappend wrong "unlike pair [$west getName]" }
}
result macro_orientation [expr {![llength $wrong]}] "[expr {[llength $rows] / 2}] pairs[expr {[llength $wrong] ? ", [lrange $wrong 0 3]" : " face their channels"}]"

set low {}
foreach inst $macros {
  set below_top [microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
  if {$below_top < $north_strip - 0.3 || $below_top > $north_strip + 0.3} { lappend low "[$inst getName] [format %.2f $below_top]" }
}
result macro_row [expr {![llength $low]}] "macro tops $north_strip um under the core top[expr {[llength $low] ? ", not: [lrange $low 0 3]" : ""}]"

# Keep-outs: no standard cell within the halo of a macro, and a soft blockage
# over every pin channel
set intruders 0
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $halo_dbu && [$box xMin] < [$area xMax] + $halo_dbu &&
        [$box yMax] > [$area yMin] - $halo_dbu && [$box yMin] < [$area yMax] + $halo_dbu} {
      incr intruders
      break
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
set soft [llength [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? $blockage : [continue]} }]]
result channel_blockages [expr {$soft >= [llength $rows] / 2}] "$soft soft blockages for [expr {[llength $rows] / 2}] pin channels"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net, seen through buffers, delay cells and inverters. Timing
# repair puts all three on chain nets, and an inverter pair that it splits a
# fanout with leaves the chain whole.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# The spare flops are kept off the chains, and scripts/check_spares.py
# checks them.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} { incr flops; continue }
  if {[string match spare_* [$inst getName]]} continue
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} { lappend plain [$inst getName] }
}
result scan_flops [expr {![llength $plain] && $flops > 0}] "$flops scan flops, [llength $plain] other registers[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"

set lengths {}
set problems {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set expected [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    set next [lmap load [loads_of $net] {
      if {[string match *BTerm* $load]} {
        expr {[string match scan_out* [$load getName]] ? $load : [continue]}
      } else {
        expr {[[$load getMTerm] getName] eq "SI" ? $load : [continue]}
      }
    }]
    if {[llength $next] != 1} {
      lappend problems "chain $chain breaks after $length flops"
      break
    }
    set load [lindex $next 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends on [$load getName]" }
      break
    }
    set last [$load getInst]
    dict set clocks [clock_source [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  if {[dict keys $clocks] ne $expected} { lappend problems "chain $chain clocked by [dict keys $clocks]" }

  # The last flop is no synchronizer's first stage
  if {$last ne ""} {
    set driver [driver_of [[$last findITerm D] getNet]]
    if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]] &&
        [clock_source [[$driver getInst] findITerm CLK]] ne $expected} {
      lappend problems "chain $chain ends on the first stage [$last getName]"
    }
  }
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set stitched [tcl::mathop::+ {*}$lengths]
result scan_chains [expr {![llength $problems]}] "[llength $lengths] chains[expr {[llength $problems] ? ", [lrange $problems 0 3]" : ", each on one clock"}]"
result scan_balance [expr {$spread <= 1 && [tcl::mathfunc::min {*}$core_lengths] > 0}] "core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ring chain [lindex $lengths end]"
result scan_coverage [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break }
  }
}
result signal_layers [expr {$high == 0}] "$high signal nets routed above $top_signal_layer"

finish
