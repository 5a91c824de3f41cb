# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================
#
# Sixteen core_clk chains, balanced to one flop, and one ring_clk chain. Each
# core chain takes a band of the die and runs east along its upper half and
# back west along its lower half, so both ends are near the west pins.

set block [ord::get_db_block]
set db    [ord::get_db]
set core_chains 16

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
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

# Scan flops by clock
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $source]} {
    utl::error FLW 540 "scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend flops $source $inst
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# East along the upper half of a band, west along the lower half
proc serpentine {insts} {
  set placed [lmap inst $insts { list $inst {*}[location $inst] }]
  set placed [lsort -integer -index 2 -decreasing $placed]
  set half   [expr {[llength $placed] / 2}]
  set upper  [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set lower  [lsort -integer -index 1 -decreasing [lrange $placed $half end]]
  lmap entry [concat $upper $lower] { lindex $entry 0 }
}

# A first synchronizer stage, whose D comes straight from another clock's flop
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match SDFH* [[$driver getMaster] getName]] && [clock_source [$driver findITerm CLK]] ne $clock} {
      return 1
    }
  }
  return 0
}

# Port buffer next to a scan pin. The ports were buffered before the chains
# existed, so these are added here.
proc port_buffer {block name buffer_name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_L] $buffer_name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_dead {block net} {
  if {[llength [$net getBTerms]]} return
  set loads   [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} return
  foreach driver $drivers {
    set inst   [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead $block $input }
  }
  odb::dbNet_destroy $net
}

# Stitch one chain: the port's net into the first SI, each QN into the next
# SI, the last QN onto the scan output port.
proc stitch {block chain index clock} {
  if {[first_stage [lindex $chain end] $clock]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  set pin_net [$port getNet]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $pin_net
  }
  set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
  port_buffer $block "scan_in\[$index\]" scan_in_${index}_buffer $pin_net $previous
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low; the tie and its buffers give way to the chain.
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead $block $old
  }
  set pin_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out connect $pin_net
  port_buffer $block "scan_out\[$index\]" scan_out_${index}_buffer $previous $pin_net
  return [llength $chain]
}

# Core chains by band, then the ring chain
set core_flops [dict get $flops core_clk]
set ranked [lsort -integer -index 1 -decreasing [lmap inst $core_flops { list $inst [lindex [location $inst] 1] }]]
set count  [llength $ranked]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set band  [lmap entry [lrange $ranked $first $last] { lindex $entry 0 }]
  lappend lengths [stitch $block [serpentine $band] $chain core_clk]
}
lappend lengths [stitch $block [serpentine [dict get $flops ring_clk]] $core_chains ring_clk]

set report [open $::env(REPORTS_DIR)/rfd_scan_chains.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  puts $report [format "scan_in\[%d\]  %-8s  %5d flops" $chain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}] [lindex $lengths $chain]]
}
close $report
puts "rfd scan stitch: chains of $lengths flops"
