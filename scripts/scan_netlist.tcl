# ============================================================================
# scan_netlist.tcl  Stitched netlist of a layout, with and without scan outputs
# ============================================================================
#
# RFD_DEF=.../3_place.def RFD_NETLIST=out.v RFD_FUNCTION_NETLIST=function.v
# openroad -exit scripts/scan_netlist.tcl

foreach name {RFD_DEF RFD_NETLIST RFD_FUNCTION_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "scan_netlist: $name is not set"
    exit 1
  }
}
if {![file readable $::env(RFD_DEF)]} {
  puts "scan_netlist: $::env(RFD_DEF) cannot be read"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)

set block [ord::get_db_block]

# Scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops == 0} {
  puts "scan_netlist: $::env(RFD_DEF) holds no scan flop"
  exit 1
}

# Stitched netlist. Cells without signal pins (taps, fill, decap) are left
# out, since they have no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(RFD_NETLIST)

# Functional copy. The RTL ties scan_out low, so the equivalence check
# compares a netlist in which scan_out is an internal wire. The chains stay
# in place and scan_en is held at 0 by the check. The port is taken off in
# the text, because write_verilog keeps the ports that were read even after
# the database drops them.
set channel [open $::env(RFD_NETLIST)]
set text [read $channel]
close $channel
set listed   [regsub {\n\s*scan_out,} $text {} text]
incr listed  [regsub {,\n\s*scan_out\);} $text {);} text]
set declared [regsub {\n\s*output \[16:0\] scan_out;} $text "\n wire \[16:0\] scan_out;" text]
if {$listed != 1 || $declared != 1} {
  puts "scan_netlist: scan_out not found once in the port list ($listed) and declarations ($declared)"
  exit 1
}
set channel [open $::env(RFD_FUNCTION_NETLIST) w]
puts -nonewline $channel $text
close $channel

puts "scan_netlist: $scan_flops scan flops, scan_out taken off the functional copy"
