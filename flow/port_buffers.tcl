# ============================================================================
# port_buffers.tcl  Port buffers restored and kept
# ============================================================================
#
# Timing-driven global placement can take a port buffer out and hang the
# port on logic, as it did at win_ready once the spare cells moved the
# placement. It also left some port buffers up to 50 um from their pins, so
# that the port's own wire ran that far inside the block, and the abstract's
# pin with it. Each port whose net meets logic gets a buffer in front of that
# logic again, the buffers of every port are moved to its pin for detailed
# placement to legalize, and every port net is made dont_touch, so that no
# later repair takes a buffer out. Clock ports are left to the tree builder.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set buffer_master [$db findMaster BUFx3_ASAP7_75t_L]

proc buffering {master} {
  regexp {^(BUF|INV|HB|TIE)} [$master getName]
}

set restored {}
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {core_clk ring_clk}} continue

  # Cells on the port net that do not buffer it
  set logic {}
  foreach iterm [$net getITerms] {
    if {[buffering [[$iterm getInst] getMaster]]} continue
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend logic $iterm
    }
  }

  if {[llength $logic]} {
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[llength $restored]]
    set inner  [odb::dbNet_create $block [$buffer getName]_net]
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }

    lappend restored "$name ([llength $logic] pins)"
  }

  # Buffers at the pin, inside the core
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }

  $net setDoNotTouch 1
  incr kept
}
global_connect
puts "rfd port buffers: [llength $restored] restored[expr {[llength $restored] ? ": $restored" : ""}], $moved cells moved to their pins, $kept port nets dont_touch"
