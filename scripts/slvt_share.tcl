#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl  Share of SLVT cells in a DEF or netlist
# ============================================================================
#
# tclsh scripts/slvt_share.tcl LAYOUT.def|NETLIST.v [LIMIT_PCT]
#
# Counts every standard cell but taps, fill and decaps. Exits 1 above the
# limit (28 % by default) and when the file cannot be read.

lassign $argv file limit
if {$limit eq ""} { set limit 28.0 }
if {[catch {
  set channel [open $file]
  set text [read $channel]
  close $channel
} message]} {
  puts "slvt_share: cannot read '$file': $message"
  puts "slvt_share: 0 passed, 1 failed"
  exit 1
}

# Masters: DEF components, or cell instances of a netlist
if {[string match *.def $file]} {
  set section [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
  set masters [lmap {- master} [regexp -all -inline {\n\s*- \S+ (\S+)} $section] { set master }]
} else {
  set masters [lmap {- master} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s} $text] { set master }]
}

set counts [dict create L 0 R 0 SL 0]
foreach master $masters {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> cell flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt_share: no standard cell found in $file"
  puts "slvt_share: 0 passed, 1 failed"
  exit 1
}

puts [format "%-8s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
  puts [format "%-8s %8d %6.1f%%" [dict get {L LVT R RVT SL SLVT} $flavour] [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set ok [expr {$share <= $limit}]
puts [format "%s SLVT %.1f %% of %d cells, limit %.0f %%" [expr {$ok ? "PASS" : "FAIL"}] $share $total $limit]
puts "slvt_share: [expr {$ok ? 1 : 0}] passed, [expr {$ok ? 0 : 1}] failed"
exit [expr {!$ok}]
