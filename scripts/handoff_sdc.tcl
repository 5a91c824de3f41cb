# ============================================================================
# handoff_sdc.tcl  Hand-off constraints of one mode and corner
# ============================================================================
#
# RFD_VIEWS=build/views RFD_MODE=func|shift RFD_CORNER=slow|fast
# [RFD_HANDOFF=build/handoff] openroad -exit scripts/handoff_sdc.tcl
#
# Writes RFD_HANDOFF/recifo_rfd_MODE_SS.sdc (slow) or _FF.sdc (fast) from
# the views' netlist and SPEF. Exits 1 when the mode's constraints cannot be
# read or hold a command that it cannot write out.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design   recifo_rfd

proc fail {message} {
  puts "handoff_sdc: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode   [expr {[info exists ::env(RFD_MODE)] ? $::env(RFD_MODE) : "func"}]
set corner [expr {[info exists ::env(RFD_CORNER)] ? $::env(RFD_CORNER) : "slow"}]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "RFD_MODE '$mode' or RFD_CORNER '$corner' is unknown"
}
set suffix [dict get {slow SS fast FF} $corner]

if {![info exists ::env(RFD_VIEWS)]} { fail "RFD_VIEWS is not set" }
set netlist [file normalize $::env(RFD_VIEWS)/$design.v]
set spef    [file normalize $::env(RFD_VIEWS)/${design}_$suffix.spef]
set sdc     $root/constraints/rfd_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} { fail "$file cannot be read" }
}

set handoff [expr {[info exists ::env(RFD_HANDOFF)] ? $::env(RFD_HANDOFF) : "$root/build/handoff"}]
file mkdir $handoff
set output [file join $handoff ${design}_${mode}_$suffix.sdc]

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Mode constraints, read as the flow check reads them
# ----------------------------------------------------------------------------

# The budgets' reference registers are chosen while the SDC is read, before
# any parasitics, as in the flow check, so that both time the same register.
set ::clock_tree_built 1
set ::env(RFD_CONSTRAINTS) $root/constraints
utl::redirectStringBegin
set status [catch { read_sdc $sdc } message]
set text [utl::redirectStringEnd]
if {$status} { fail "[file tail $sdc] cannot be read: $message" }
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
if {[llength $unmatched]} { fail "[llength $unmatched] unmatched names in [file tail $sdc]: [lindex $unmatched 0]" }
set_propagated_clock [all_clocks]

set channel [file tempfile written .sdc]
close $channel
write_sdc $written

# The flow check times shift with the constant on the scan flops' SE pins
# (see there), and the clock latencies below are taken the same way.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} { fail "no scan flop to hold in shift" }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

source $platform/setRC.tcl
read_spef $spef
sta::find_timing_cmd 1

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# The written SDC is evaluated in an interpreter of its own, which records
# each command. A command not defined there stops the generator, so that
# no constraint is dropped on the way.
set reader [interp create]
$reader eval {
  set records {}
  proc current_design {args} {}
}
foreach kind {ports pins clocks cells nets lib_cells} {
  $reader eval [list proc get_$kind {args} "list @object $kind \[lindex \$args end\]"]
}
foreach command {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                 set_clock_latency set_clock_transition set_timing_derate set_driving_cell set_load
                 set_input_transition set_max_transition set_max_capacitance set_max_fanout
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_clock_groups set_disable_timing set_case_analysis} {
  $reader eval [list proc $command {args} "lappend ::records \[linsert \$args 0 $command\]"]
}
set channel [open $written]
set script [read $channel]
close $channel
file delete $written
if {[catch { $reader eval $script } message]} { fail "cannot write out the constraints: $message" }
set records [$reader eval { set records }]
interp delete $reader

proc is_object {word} { expr {[llength $word] == 3 && [lindex $word 0] eq "@object"} }

proc number {value} {
  set text [format %.3f $value]
  if {$text == 0} { return 0 }
  regsub {\.?0+$} $text "" text
  return $text
}

# Every port of the design, by bus
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { dict lappend buses $base $name } else { dict set buses $name {} }
}
set inputs  [lsort [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# Ports as a command argument, whole buses as a wildcard
proc ports {names} {
  global buses inputs outputs
  set names [lsort -unique $names]
  if {$names eq $inputs} { return {[all_inputs]} }
  if {$names eq $outputs} { return {[all_outputs]} }
  set words {}
  dict for {base bits} $buses {
    if {![llength $bits]} {
      if {$base in $names} { lappend words $base }
      continue
    }
    set present {}
    foreach bit $bits {
      if {$bit in $names} { lappend present $bit }
    }
    if {![llength $present]} continue
    if {[llength $present] == [llength $bits]} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $present]
    }
  }
  set rows {}
  set row ""
  foreach word $words {
    if {$row ne "" && [string length "$row $word"] > 72} {
      lappend rows $row
      set row $word
    } else {
      set row [string trim "$row $word"]
    }
  }
  lappend rows $row
  if {[llength $rows] == 1} { return "\[get_ports {$row}\]" }
  return "\[get_ports {\n    [join $rows "\n    "]}\]"
}

# A recorded command as it is written out
proc render {record} {
  set words [list [lindex $record 0]]
  foreach word [lrange $record 1 end] {
    if {[is_object $word]} {
      lassign $word -> kind names
      if {$kind eq "ports"} {
        lappend words [ports $names]
      } elseif {$kind eq "lib_cells"} {
        lappend words "\[get_lib_cells {[join [lmap name $names { regsub {^[^/]*/} $name {*/} }]]}\]"
      } else {
        lappend words "\[get_$kind {[join $names]}\]"
      }
    } elseif {[string is double -strict $word]} {
      lappend words [number $word]
    } elseif {[llength $word] == 1} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  join $words
}

# A recorded exception without its value, to look up its reason
proc signature {record} {
  set words [list [lindex $record 0]]
  foreach word [lrange $record 1 end] {
    if {[is_object $word]} {
      lappend words [join [lindex $word 2]]
    } elseif {![string is double -strict $word] || [lindex $record 0] eq "set_case_analysis"} {
      lappend words $word
    }
  }
  join $words
}

# ----------------------------------------------------------------------------
# Reasons of the exceptions
# ----------------------------------------------------------------------------

set reasons {
  "set_max_delay -ignore_clock_latency -from ring_clk -to core_clk"
  "The commit request passes a two-stage synchronizer, and the holding copy is
stable while the core loads it, so the paths from ring_clk to core_clk are
bounded to one core period with no hold check."
  "set_false_path -hold -from ring_clk -to core_clk"
  ""
  "set_max_delay -ignore_clock_latency -from core_clk -to ring_clk"
  "The clocks are asynchronous. The acknowledge returns to ring_clk through a
two-stage synchronizer, so the paths from core_clk to ring_clk are bounded to
one core period with no hold check."
  "set_false_path -hold -from core_clk -to ring_clk"
  ""
  "set_case_analysis 0 scan_en"
  "Scan is off in functional operation, so the shift paths are not timed."
  "set_case_analysis 1 scan_en"
  "Shift mode holds scan_en high, so every scan flop takes its chain input.
OpenSTA passes no rising edge through a clock gate whose SE is constant, and
the registers behind the gates are then untimed. To time them there, put the
constant on the scan flops' SE pins instead of the port, as the block's own
checks do."
}

# ----------------------------------------------------------------------------
# Clock latency at the reference registers
# ----------------------------------------------------------------------------

# Seconds from the clock's rising edge to its early or late arrival at a pin
proc latency {clock pin_name side} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} { fail "no clock arrives at $pin_name" }
  expr {[$path arrival] - [lindex [[get_clocks $clock] waveform] 0]}
}

# A reference pin moves the launch edge of an input, and the capture edge of
# an output, to that pin's clock arrival, late for -max and early for -min,
# with no pessimism removal. The plain number therefore adds the latency at
# an input and subtracts it at an output.
set references [dict create]
set delays     [dict create]
foreach record $records {
  set command [lindex $record 0]
  if {$command ni {set_input_delay set_output_delay}} continue
  set sides {min max}
  set clock ""
  set reference ""
  set value ""
  set port_names {}
  set words [lrange $record 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock         { set clock [lindex $words [incr index] 2] }
      -reference_pin { set reference [lindex $words [incr index] 2] }
      -min           { set sides min }
      -max           { set sides max }
      -add_delay     {}
      default {
        if {[is_object $word] && [lindex $word 1] eq "ports"} {
          set port_names [lindex $word 2]
        } elseif {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          fail "cannot write out '[render $record]'"
        }
      }
    }
  }
  if {$clock eq "" || $value eq "" || ![llength $port_names]} { fail "cannot write out '[render $record]'" }
  if {$reference ne ""} {
    if {![dict exists $references $clock]} {
      dict set references $clock [list $reference \
        [sta::time_sta_ui [latency $clock $reference min]] [sta::time_sta_ui [latency $clock $reference max]]]
    }
    lassign [dict get $references $clock] known early late
    if {$known ne $reference} { fail "$clock has two reference registers, $known and $reference" }
  }
  foreach side $sides {
    set offset 0.0
    if {$reference ne ""} {
      set offset [expr {$side eq "min" ? $early : $late}]
      if {$command eq "set_output_delay"} { set offset [expr {-$offset}] }
    }
    foreach port $port_names {
      dict set delays $command $clock $port $side [list $value [expr {$value + $offset}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

proc sha256 {file} { lindex [exec sha256sum $file] 0 }

# The SPEF's date line changes with every extraction, so it is left out.
proc spef_sha256 {file} { lindex [exec grep -v {^\*DATE} $file | sha256sum] 0 }
# The commit of the two files that this SDC is written from
set sources [list constraints/rfd_$mode.sdc constraints/rfd_common.sdc]
set revision [exec git -C $root log -1 --format=%h -- {*}$sources]
if {[exec git -C $root status --porcelain -- {*}$sources] ne ""} { append revision ", with changes" }
set mode_title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]

set lines {}
proc line {{text ""}} { lappend ::lines $text }
proc title {text} {
  line
  line "# [string repeat - 76]"
  line "# $text"
  line "# [string repeat - 76]"
  line
}
proc comment {text} {
  foreach row [split $text "\n"] { line "# $row" }
}

line "# [string repeat = 76]"
line "# [file tail $output]  $mode_title at $suffix, hand-off constraints"
line "# [string repeat = 76]"
line "#"
comment "Generated by scripts/handoff_sdc.tcl, do not edit. Inputs:"
comment "  constraints/rfd_$mode.sdc and rfd_common.sdc at commit $revision"
comment "  [file tail $netlist]  sha256 [sha256 $netlist]"
comment "  [file tail $spef]  sha256 [spef_sha256 $spef] (without *DATE)"
comment "  the kit's and the SRAMs' $suffix Liberty"
line "#"
comment "Times in ps, loads in fF. Read a kit Liberty first, since the first one sets"
comment "the units and the SRAM models are in ns and pF. The port delays hold this"
comment "corner's clock latency, so this file is valid at $suffix only."

set sections {
  Clocks             {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                      set_clock_latency set_clock_transition}
  "On-chip variation" {set_timing_derate}
  "Port environment"  {set_driving_cell set_input_transition set_load set_max_transition
                      set_max_capacitance set_max_fanout}
}
foreach {section commands} $sections {
  title $section
  if {$section eq "On-chip variation"} {
    comment "The SRAM models carry a typical view only, so they get twice the derate."
  }
  set grouped [dict create]
  foreach record $records {
    if {[lindex $record 0] ni $commands} continue
    # Derates without a type apply to cell and net delays, which is written out.
    if {[lindex $record 0] eq "set_timing_derate" && ![llength [lsearch -all -inline -regexp $record {^-(cell|net)_}]]} {
      set records_out [list [linsert $record 1 -cell_delay] [linsert $record 1 -net_delay]]
    } else {
      set records_out [list $record]
    }
    foreach record $records_out {
      set objects [lsearch -inline $record {@object ports *}]
      if {[lindex $record 0] in {set_driving_cell set_load set_input_transition} && $objects ne ""} {
        set key [lreplace $record [lsearch -exact $record $objects] [lsearch -exact $record $objects] @ports]
        dict lappend grouped $key {*}[lindex $objects 2]
      } else {
        dict set grouped $record {}
      }
    }
  }
  # The timer writes derates on library cells in no fixed order, so they
  # follow the global ones sorted by cell.
  if {$section eq "On-chip variation"} {
    set ranked [lmap key [dict keys $grouped] {
      list [lindex [lsearch -inline $key {@object lib_cells *}] 2] $key
    }]
    set sorted [dict create]
    foreach item [lsort -index 0 [lsort -index 1 $ranked]] {
      dict set sorted [lindex $item 1] [dict get $grouped [lindex $item 1]]
    }
    set grouped $sorted
  }
  dict for {key names} $grouped {
    if {[llength $names]} {
      set at [lsearch -exact $key @ports]
      set key [lreplace $key $at $at [list @object ports $names]]
    }
    line [render $key]
  }
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set period [get_property [get_clocks $clock] period]
  set has_delays 0
  foreach command {set_input_delay set_output_delay} {
    if {[dict exists $delays $command $clock]} { set has_delays 1 }
  }
  if {!$has_delays} continue
  title "Port budgets on $clock"
  if {[dict exists $references $clock]} {
    lassign [dict get $references $clock] reference early late
    set example [expr {0.4 * $period}]
    comment "The budgets count from the clock at $reference,
the register nearest the mean clock arrival. At $suffix it arrives [number $early] ps (early)
and [number $late] ps (late) after the edge. An input delay is its budget plus
that latency, and an output delay its budget less it, with the late latency
in -max and the early one in -min. A 40 % budget ([number $example] ps) is thus
[number [expr {$example + $late}]] ps at an input and [number [expr {$example - $late}]] ps at an output."
  }
  foreach command {set_input_delay set_output_delay} {
    if {![dict exists $delays $command $clock]} continue
    set groups [dict create]
    dict for {port sides} [dict get $delays $command $clock] {
      dict lappend groups $sides $port
    }
    set order [lsort -real -index 0 [lmap {sides names} $groups {
      list [lindex [dict get $sides [expr {[dict exists $sides max] ? "max" : "min"}]] 0] $sides
    }]]
    foreach entry $order {
      lassign $entry budget sides
      set direction [expr {$command eq "set_input_delay" ? "Inputs" : "Outputs"}]
      line
      line "# $direction, [number $budget] ps budget ([number [expr {100.0 * $budget / $period}]] %)"
      set port_words [ports [dict get $groups $sides]]
      foreach side {min max} {
        if {[dict exists $sides $side]} {
          line "$command -clock $clock -$side [number [lindex [dict get $sides $side] 1]] $port_words"
        }
      }
    }
  }
}

title "Exceptions"

# Each bound is followed by the hold exception of the same crossing, which
# its comment covers.
proc ends {record} {
  set from [lsearch -exact $record -from]
  set to   [lsearch -exact $record -to]
  list [expr {$from < 0 ? "" : [lindex $record $from+1 2]}] [expr {$to < 0 ? "" : [lindex $record $to+1 2]}]
}
set exceptions {}
foreach record $records {
  set rank [lsearch -exact {set_max_delay set_min_delay set_multicycle_path set_false_path
                            set_clock_groups set_disable_timing set_case_analysis} [lindex $record 0]]
  if {$rank >= 0} { lappend exceptions [list [expr {$rank == 6}] [ends $record] $rank $record] }
}
set previous ""
foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $exceptions]]] {
  set record [lindex $entry 3]
  set key [signature $record]
  if {![dict exists $reasons $key]} { fail "no reason is known for '$key'" }
  set reason [dict get $reasons $key]
  if {$reason ne ""} {
    if {$previous ne ""} { line }
    comment $reason
  } elseif {$previous eq "" || [ends $previous] ne [ends $record]} {
    fail "'$key' follows no bound of its crossing"
  }
  line [render $record]
  set previous $record
}

set channel [open $output.tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $output.tmp $output
puts "handoff_sdc: wrote $output"
