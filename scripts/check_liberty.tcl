# ============================================================================
# check_liberty.tcl  Timing models held against the block's own timing
# ============================================================================
#
# RFD_VIEWS=build/views [RFD_CORNER=slow|fast] sta -threads 4 -no_splash -exit scripts/check_liberty.tcl
#
# Without RFD_CORNER both corners are checked, each in a session of its own.

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(RFD_ROOT)]} { set root $::env(RFD_ROOT) }
set design recifo_rfd
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "check_liberty: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

if {![info exists ::env(RFD_CORNER)]} {
  foreach corner {slow fast} {
    set ::env(RFD_CORNER) $corner
    set status [catch {
      exec [info nameofexecutable] -threads [sta::thread_count] -no_splash -exit [info script] >@ stdout 2>@ stderr
    }]
    result "corner $corner" [expr {!$status}] "session exit [expr {$status ? {not 0} : 0}]"
  }
  finish
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner $::env(RFD_CORNER)
if {$corner ni {slow fast}} {
  result inputs 0 "RFD_CORNER '$corner' is neither slow nor fast"
  finish
}
set suffix   [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(RFD_VIEWS)]} {
  result inputs 0 "RFD_VIEWS is not set"
  finish
}
set views   $::env(RFD_VIEWS)
set model   $views/${design}_$suffix.lib
set netlist $views/$design.v
set spef    $views/${design}_$suffix.spef
set sdc     $root/constraints/rfd_views.sdc
foreach file [list $model $netlist $spef $sdc] {
  if {![file readable $file]} {
    result inputs 0 "$file cannot be read"
    finish
  }
}
puts "check_liberty: corner $corner, model $model"

# The kit's cells at the corner, as the views were written with
set kit_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      result inputs 0 "no $group $vt $suffix Liberty in the kit"
      finish
    }
    lappend kit_files [lindex $found 0]
  }
}
# The SRAMs have a typical view only, so every figure on a path through one
# is an estimate at either corner.
lappend kit_files $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file $kit_files {
  if {[catch {read_liberty $file} message]} {
    result inputs 0 "$file: $message"
    finish
  }
}

# ----------------------------------------------------------------------------
# Model library and cell
# ----------------------------------------------------------------------------

if {[catch {read_liberty $model} message]} {
  result model_read 0 $message
  finish
}
set library [lindex [get_libs -quiet ${design}_$suffix] 0]
set cell    [lindex [get_lib_cells -quiet ${design}_$suffix/$design] 0]
result model_read [expr {$library ne "" && $cell ne ""}] \
  "library ${design}_$suffix [expr {$library ne "" ? "found" : "missing"}], cell $design [expr {$cell ne "" ? "found" : "missing"}]"
if {$library eq "" || $cell eq ""} { finish }

# Operating point against the kit's sequential cells at the corner
proc nominal {file} {
  set channel [open $file]
  set text [read $channel 20000]
  close $channel
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} { return {} }
    lappend values [expr {double($value)}]
  }
  return $values
}
set model_point [nominal $model]
set kit_point   [nominal [lindex $kit_files 0]]
result operating_point [expr {[llength $model_point] == 2 && $model_point eq $kit_point}] \
  "model (V, C) {$model_point}, kit $suffix {$kit_point}"

# Signal pins of the model, bit by bit
set model_pins [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} { dict set model_pins [[$bits next] name] $direction }
    $bits finish
  } else {
    dict set model_pins [$port name] $direction
  }
}
$ports finish

# ----------------------------------------------------------------------------
# Ports compared
# ----------------------------------------------------------------------------

set sample {
  request   {req_valid req_gen req_x[10] req_tag[0] req_ready}
  window    {win_ready win_valid win_last win_err win_tag[7] win_data[0] win_data[639]}
  axi       {axi_arready axi_rvalid axi_rdata[0] axi_rdata[255] axi_rid[5] axi_rresp[1]
             axi_arvalid axi_rready axi_araddr[39] axi_arid[0]}
  watermark {wm_valid[0] wm_gen[3] wm_pic[15] wm_row[51]}
  ring      {ring_in_vld ring_in[0] ring_in[7] ring_rst_n ring_out_vld ring_out[7]}
  scan      {scan_in[0] scan_in[15] scan_in[16] scan_out[0] scan_out[16]}
  reset     {core_rst_n}
}
set unknown {}
foreach {interface list} $sample {
  foreach port $list { if {![dict exists $model_pins $port]} { lappend unknown $port } }
}
if {[llength $unknown]} {
  result sample 0 "ports to compare missing from the model: $unknown"
  finish
}

# A model more optimistic than the block hides what flat timing shows, so it
# gets only the Liberty's 0.01 ps rounding and the interpolation of its load
# tables. A pessimistic one costs the top margin and hides nothing: it may go
# up to the setup uncertainty (20 ps), the margin already kept for effects
# that are not modelled, because the model comes from the layout tool's own
# timer, whose delay calculation differs from OpenSTA's on some cells.
set optimistic_limit  2.0
set pessimistic_limit 20.0

# ----------------------------------------------------------------------------
# Figures of one port in the session loaded
# ----------------------------------------------------------------------------

# Setup and hold are taken as the model's arcs hold them: data at the port at
# the clock edge, the check at the clock port, no clock uncertainty.
# Clock-to-output is the arrival at the port after the edge at the clock port.

proc ui {time} { sta::time_sta_ui $time }

proc through_sram {path} {
  foreach pin [$path pins] {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq ""} continue
    if {[string match fakeregfile_* [get_name [$instance cell]]]} { return 1 }
  }
  return 0
}

proc figures {port} {
  set found [dict create]
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    foreach {figure side} {setup max hold min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $object -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set path  [$end path]
          set delay [expr {[ui [$path arrival]] - [ui [[$path start_path] arrival]]}]
          if {$figure eq "setup"} {
            set value [expr {$delay - [ui [$end target_clk_delay]] + [ui [$end margin]]}]
          } else {
            set value [expr {[ui [$end target_clk_delay]] + [ui [$end margin]] - $delay}]
          }
          set key [list $figure $edge [get_name [get_property $end endpoint_clock]]]
          if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
            dict set found $key [list $value [through_sram $path] [get_full_name [get_property $end endpoint]]]
          }
        }
      }
    }
  } else {
    foreach {figure side} {c2o_max max c2o_min min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $object -path_delay $side -group_path_count 1 -endpoint_path_count 20 -unique_paths_to_endpoint] {
          if {![$end is_output_delay]} continue
          set path  [$end path]
          set value [ui [$path arrival]]
          set key   [list $figure $edge [get_name [get_property $end startpoint_clock]]]
          if {![dict exists $found $key]
              || ($side eq "max" && $value > [lindex [dict get $found $key] 0])
              || ($side eq "min" && $value < [lindex [dict get $found $key] 0])} {
            dict set found $key [list $value [through_sram $path] [get_full_name [get_property $end startpoint]]]
          }
        }
      }
    }
  }
  return $found
}

# Ports with a constrained path, for the sweep over every port. An input
# that reaches nothing (left open, or held by case analysis) still gets a
# slack from its input delay alone, so it must also reach an endpoint.
proc constrained_ports {} {
  set names {}
  foreach object [concat [all_inputs] [all_outputs]] {
    if {[get_property $object slack_max] eq "INF" && [get_property $object slack_min] eq "INF"} continue
    if {[get_property $object direction] eq "input" && ![llength [get_fanout -from $object -endpoints_only -flat]]} continue
    lappend names [get_full_name $object]
  }
  return [lsort $names]
}

proc load_constraints {sdc root} {
  set ::env(RFD_CONSTRAINTS) $root/constraints
  if {[catch {read_sdc $sdc} message]} { return $message }
  set_propagated_clock [all_clocks]
  return ""
}

# ----------------------------------------------------------------------------
# Model as a top reads it
# ----------------------------------------------------------------------------

# The top's ports connect straight to the model, so the input slews are zero
# as in the block's session, and each output carries the SDC's load. Clocks are
# propagated as at a top after its tree, where the setup and hold arcs count
# from the clock pin. The SDC's derates then scale the clock-to-output arcs as
# they scale every cell, and leave the check arcs alone.
set declarations {}
set connections  {}
set names        {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set range ""
  if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
  lappend names [$port name]
  lappend declarations "  [get_property $port direction] $range [$port name];"
  lappend connections "    .[$port name]([$port name])"
}
$ports finish
set wrapper_channel [file tempfile wrapper_file /tmp/rfd_model_wrapper.v]
puts $wrapper_channel "module model_top ([join $names {, }]);"
puts $wrapper_channel [join $declarations "\n"]
puts $wrapper_channel "  $design u_model (\n[join $connections ",\n"]\n  );"
puts $wrapper_channel "endmodule"
close $wrapper_channel

set status [catch {
  read_verilog $wrapper_file
  link_design model_top
} message]
file delete $wrapper_file
if {$status} {
  result model_link 0 $message
  finish
}
set message [load_constraints $sdc $root]
if {$message ne ""} {
  result model_sdc 0 $message
  finish
}
set model_figures [dict create]
foreach {interface list} $sample {
  foreach port $list { dict set model_figures $port [figures $port] }
}
set model_constrained [constrained_ports]

# ----------------------------------------------------------------------------
# Block in its own session
# ----------------------------------------------------------------------------

set status [catch {
  read_verilog $netlist
  link_design $design
} message]
if {$status} {
  result block_link 0 $message
  finish
}

# Ports against the model's pins
set block_pins [dict create]
foreach object [concat [all_inputs] [all_outputs]] {
  dict set block_pins [get_full_name $object] [get_property $object direction]
}
set missing {}
set extra   {}
set turned  {}
dict for {name direction} $block_pins {
  if {![dict exists $model_pins $name]} {
    lappend missing $name
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend turned $name
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $block_pins $name]} { lappend extra $name }
}
result pins [expr {[dict size $model_pins] == [dict size $block_pins] && ![llength $missing] && ![llength $extra] && ![llength $turned]}] \
  "model [dict size $model_pins], netlist [dict size $block_pins] ports; missing [lrange $missing 0 4], extra [lrange $extra 0 4], direction [lrange $turned 0 4]"

if {[catch {read_spef $spef} message]} {
  result block_spef 0 $message
  finish
}
# Outputs left open (the adders' unused CON and SN, say) have no net to
# extract, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result block_spef 0 "annotation report not understood: [string range [string trim $annotation] 0 200]"
  finish
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port that no cell reads (axi_rlast, say) has no wire to extract.
    set port [get_ports -quiet $name]
    if {$port ne "" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
    lappend loaded $name
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
result block_spef [expr {![llength $loaded]}] \
  "$unannotated drivers without parasitics, [llength $loaded] of them with a load [lrange $loaded 0 4]"

set ::clock_tree_built 1
set message [load_constraints $sdc $root]
if {$message ne ""} {
  result block_sdc 0 $message
  finish
}
set block_figures [dict create]
foreach {interface list} $sample {
  foreach port $list { dict set block_figures $port [figures $port] }
}
set block_constrained [constrained_ports]

# SRAMs in the ports' cones, clocks aside
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }] }
proc reaches_sram {pins} {
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance ne "NULL" && [string match fakeregfile_* [get_name [$instance cell]]]} { return 1 }
  }
  return 0
}
set sram_ports {}
foreach object [all_inputs] {
  if {[get_full_name $object] in $clock_ports} continue
  if {[reaches_sram [get_fanout -from $object -endpoints_only -flat]]} { lappend sram_ports [get_full_name $object] }
}
foreach object [all_outputs] {
  if {[reaches_sram [get_fanin -to $object -startpoints_only -flat]]} { lappend sram_ports [get_full_name $object] }
}
set sram_ports [lsort $sram_ports]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

puts ""
puts "Figures in ps at $corner ($suffix), by the port's edge. Model: the model timed as a top"
puts "reads it. Block: the flat netlist with its SPEF and rfd_views.sdc. Both without clock"
puts "uncertainty, with the SDC's derates, zero input slew and the SDC's output load. A model"
puts "figure may be $optimistic_limit ps more optimistic and $pessimistic_limit ps more pessimistic than the block's."
puts "Rows marked 'estimate' rest on a path through an SRAM, whose model is typical only."
puts ""
set format "%-10s %-15s %-8s %-5s %-9s %9s %9s %7s  %s"
puts [format $format interface port figure edge clock model block diff note]
set rows        0
set bad         0
set pessimistic 0
set estimates   0
foreach {interface list} $sample {
  foreach port $list {
    set model_set [dict get $model_figures $port]
    set block_set [dict get $block_figures $port]
    set keys [lsort -unique [concat [dict keys $model_set] [dict keys $block_set]]]
    if {![llength $keys]} {
      puts [format $format $interface $port - - - none none - "no constrained path"]
      continue
    }
    foreach key $keys {
      lassign $key figure edge clock
      incr rows
      if {![dict exists $model_set $key] || ![dict exists $block_set $key]} {
        set model_text [expr {[dict exists $model_set $key] ? [format %.2f [lindex [dict get $model_set $key] 0]] : "none"}]
        set block_text [expr {[dict exists $block_set $key] ? [format %.2f [lindex [dict get $block_set $key] 0]] : "none"}]
        puts [format $format $interface $port $figure $edge $clock $model_text $block_text - "MISMATCH, arc on one side only"]
        incr bad
        continue
      }
      lassign [dict get $model_set $key] model_value
      lassign [dict get $block_set $key] block_value sram point
      set difference [expr {$model_value - $block_value}]
      set pessimism  [expr {$figure eq "c2o_min" ? -$difference : $difference}]
      set note ""
      if {$pessimism < -$optimistic_limit || $pessimism > $pessimistic_limit} {
        set note "MISMATCH"
        incr bad
      } elseif {$pessimism > $optimistic_limit} {
        set note "pessimistic"
        incr pessimistic
      }
      if {$sram} {
        lappend note "estimate, SRAM at $point"
        incr estimates
      } elseif {$port in $sram_ports} {
        lappend note "estimate, SRAM in the port's cone"
        incr estimates
      }
      puts [format "%-10s %-15s %-8s %-5s %-9s %9.2f %9.2f %+7.2f  %s" $interface $port $figure $edge $clock $model_value $block_value $difference [join $note ", "]]
    }
  }
}
puts ""
result figures [expr {$rows > 0 && $bad == 0}] \
  "$rows figures compared, $bad out of bounds or on one side only, $pessimistic pessimistic beyond $optimistic_limit ps, $estimates on an SRAM"

# Every port: an arc in the model where the block has a constrained path
set only_model {}
foreach name $model_constrained { if {$name ni $block_constrained} { lappend only_model $name } }
set only_block {}
foreach name $block_constrained { if {$name ni $model_constrained} { lappend only_block $name } }
set unconstrained {}
dict for {name direction} $block_pins {
  if {$name ni $block_constrained && $name ni $only_model} { lappend unconstrained $name }
}
result arcs_every_port [expr {[llength $block_constrained] > 0 && ![llength $only_model] && ![llength $only_block]}] \
  "[llength $block_constrained] ports timed in both; model only: [lrange $only_model 0 5]; block only: [lrange $only_block 0 5]"
puts "     untimed in both: [lsort $unconstrained]"

puts "     ports whose paths reach an SRAM, so that their figures are estimates: [expr {[llength $sram_ports] ? $sram_ports : "none"}]"

finish
