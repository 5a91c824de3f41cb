#!/usr/bin/env tclsh
# ============================================================================
# pin_order.tcl  Writes the pin-order file from the RTL port list
# ============================================================================
#
# tclsh scripts/pin_order.tcl rtl/recifo_rfd.sv rtl/rfd_pkg.sv > flow/pin_order.cfg

lassign $argv top_file package_file

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  return $text
}

# Package parameters, for widths written with them
set parameters {}
if {$package_file ne ""} {
  foreach {- name value} [regexp -all -inline {localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);} [read_file $package_file]] {
    dict set parameters $name [string trim $value]
  }
}

proc width_of {range parameters} {
  if {$range eq ""} { return 1 }
  regexp {\[(.+):(.+)\]} $range -> high low
  foreach side {high low} {
    set text [set $side]
    regsub -all {\w+::} $text {} text
    dict for {name value} $parameters { regsub -all "\\m$name\\M" $text "($value)" text }
    set $side [expr $text]
  }
  return [expr {abs($high - $low) + 1}]
}

# Ports of the top, in RTL order
set text [read_file $top_file]
proc balanced {text open} {
  set depth 0
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      ( { incr depth }
      ) { if {[incr depth -1] == 0} { return $at } }
    }
  }
  return -1
}

set at [string first "module recifo_rfd" $text]
if {$at < 0} {
  puts stderr "pin_order: no module recifo_rfd in $top_file"
  exit 1
}
set open [string first "(" $text $at]
if {[string index [string trimright [string range $text $at [expr {$open - 1}]]] end] eq "#"} {
  set open [string first "(" $text [expr {[balanced $text $open] + 1}]]
}
set header [string range $text [expr {$open + 1}] [expr {[balanced $text $open] - 1}]]

set ports {}
foreach declaration [split $header ","] {
  set declaration [string trim $declaration]
  if {![regexp {^(?:(input|output|inout)\s+)?(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)$} $declaration -> direction range name]} {
    puts stderr "pin_order: cannot read the port declaration '$declaration'"
    exit 1
  }
  lappend ports $name [width_of $range $parameters]
}

# Edge and group of each port
proc group_of {name} {
  switch -glob -- $name {
    req_*      { return {north request} }
    win_*      { return {north window} }
    axi_ar*    { return {north axi_address} }
    axi_r*     { return {north axi_read} }
    wm_*       { return {north watermark} }
    ring_*     { return {west ring} }
    core_rst_n { return {west reset} }
    core_clk   { return {west clock} }
    scan_*     { return {west scan} }
  }
  return {}
}

set order {
  {north request} {north window} {north axi_read} {north axi_address} {north watermark}
  {west ring} {west reset} {west clock} {west scan}
}
set lines [dict create]
foreach {name width} $ports {
  set group [group_of $name]
  if {$group eq ""} {
    puts stderr "pin_order: port $name belongs to no edge"
    exit 1
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    dict lappend lines $group [format "%-6s %-12s %s" {*}$group $pin]
  }
}

puts "# ============================================================================"
puts "# pin_order.cfg  Pin order of recifo_rfd, written by scripts/pin_order.tcl"
puts "# ============================================================================"
puts "#"
puts "# Edge, group and pin. North pins run west to east, west pins north to south."
foreach group $order {
  if {![dict exists $lines $group]} continue
  puts ""
  puts [join [dict get $lines $group] "\n"]
}
