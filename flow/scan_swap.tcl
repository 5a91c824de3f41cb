# ============================================================================
# scan_swap.tcl  Every flop swapped for its SDFH scan twin
# ============================================================================
#
# scan_replace fails on this platform, so the swap is done on the database.
# Each flop keeps its name. SE goes to scan_en; SI is stitched after global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en net
set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} continue

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# No other register may remain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [string match SDFH* [$master getName]]} continue
  if {[$master isSequential]} {
    utl::error FLW 501 "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "rfd scan swap: $swapped flops"
