# ============================================================================
# check_abstract.tcl  Abstract LEF held against the final layout
# ============================================================================
#
# RFD_LEF=build/views/recifo_rfd.lef RFD_DEF=.../6_final.def [RFD_PIN_ORDER=...]
# openroad -exit -no_splash scripts/check_abstract.tcl

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design   recifo_rfd
set passed   0
set failed   0

proc result {name ok detail} {
  global passed failed
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "check_abstract: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set pin_order $root/flow/pin_order.cfg
if {[info exists ::env(RFD_PIN_ORDER)]} { set pin_order $::env(RFD_PIN_ORDER) }
foreach name {RFD_LEF RFD_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result inputs 0 "$name is not set or not readable"
    finish
  }
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file [list $tech_lef $pin_order] {
  if {![file readable $file]} {
    result inputs 0 "$file cannot be read"
    finish
  }
}

# ----------------------------------------------------------------------------
# Abstract with the kit's technology
# ----------------------------------------------------------------------------

if {[catch {read_lef $tech_lef} message]} {
  result tech_lef 0 $message
  finish
}

# Every message of the reader counts, because it skips what it can't place
# (an unknown layer, say) with a warning only.
utl::teeStringBegin
set status [catch {read_lef -library $::env(RFD_LEF)} message]
set log [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $log]
if {$status} { lappend complaints $message }
result lef_read [expr {![llength $complaints]}] \
  "read with the kit's technology LEF, [llength $complaints] warnings or errors [lrange $complaints 0 2]"

set db     [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  result lef_macro 0 "no MACRO $design"
  finish
}
result lef_macro [expr {[$master getType] eq "BLOCK"}] "MACRO $design, CLASS [$master getType]"
set lef_units [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[catch {read_def $::env(RFD_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  result def_read 0 "$::env(RFD_DEF): $message"
  finish
}
set block [ord::get_db_block]
result def_read 1 "[$block getName], [llength [$block getBTerms]] pins"

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

proc um {value} { format %.3f [expr {double($value) / $::lef_units}] }

set die    [$block getDieArea]
set origin [list [$die xMin] [$die yMin]]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set lef_origin [$master getOrigin]
result size [expr {[$master getWidth] == $width && [$master getHeight] == $height && $lef_origin eq {0 0}}] \
  "LEF [um [$master getWidth]] x [um [$master getHeight]], ORIGIN {$lef_origin}; DEF die [um $width] x [um $height]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side of a shape: the die edge that it touches, or inside
proc side_of {box} {
  lassign $box layer left bottom right top
  set sides {}
  if {$top == $::height}  { lappend sides north }
  if {$bottom == 0}       { lappend sides south }
  if {$left == 0}         { lappend sides west }
  if {$right == $::width} { lappend sides east }
  if {![llength $sides]} { return inside }
  return [join $sides +]
}

# {name {direction use {layer left bottom right top}...}}, in the die's frame
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
lassign $origin x0 y0
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

proc describe {shapes} {
  if {![llength $shapes]} { return "no shape" }
  lassign [lindex $shapes 0] layer left bottom
  return "[llength $shapes] shapes, first [lindex $shapes 0 0] [side_of [lindex $shapes 0]] at ([um $left] [um $bottom])"
}

set faults {}
set layers [dict create]
set sides  [dict create]
dict for {name def_pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend faults "$name missing from the LEF"
    continue
  }
  lassign $def_pin def_direction def_use def_shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$lef_direction ne $def_direction || $lef_use ne $def_use} {
    lappend faults "$name is $lef_direction $lef_use in the LEF, $def_direction $def_use in the DEF"
  }
  # Each DEF shape lies in a LEF shape of its layer. The LEF may add the
  # pin's own metal, which scripts/check_abstract_access.py holds against
  # the layout.
  set inside 1
  foreach def_shape $def_shapes {
    lassign $def_shape layer left bottom right top
    set found 0
    foreach lef_shape $lef_shapes {
      lassign $lef_shape lef_layer lef_left lef_bottom lef_right lef_top
      if {$lef_layer eq $layer && $lef_left <= $left && $lef_bottom <= $bottom && $lef_right >= $right && $lef_top >= $top} {
        set found 1
      }
    }
    if {!$found} { set inside 0 }
  }
  if {!$inside} {
    lappend faults "$name LEF [describe $lef_shapes]; DEF [describe $def_shapes]"
    continue
  }
  if {$def_use ne "POWER" && $def_use ne "GROUND"} {
    if {[llength $def_shapes] != 1} {
      lappend faults "$name has [llength $def_shapes] shapes in the DEF"
      continue
    }
    set shape [lindex $def_shapes 0]
    dict incr layers [lindex $shape 0]
    dict incr sides [side_of $shape]
    if {[side_of $shape] eq "inside"} { lappend faults "$name touches no edge of the die" }
  }
}
dict for {name lef_pin} $lef_pins {
  if {![dict exists $def_pins $name]} { lappend faults "$name is in the LEF only" }
}
result pins [expr {[dict size $def_pins] > 0 && ![llength $faults]}] \
  "[dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF; signal pins by layer {$layers}, by side {$sides}"
foreach fault [lrange $faults 0 19] { puts "     $fault" }
if {[llength $faults] > 20} { puts "     and [expr {[llength $faults] - 20}] more" }

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# North pins run west to east and west pins north to south, in the file's
# order across all of an edge's groups (flow/pins.tcl).
set channel [open $pin_order]
set lines [split [read $channel] "\n"]
close $channel
set listed [dict create]
set edges  [dict create]
set faults {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 3 || [lindex $line 0] ni {north south east west}} {
    lappend faults "line $number not understood: $line"
    continue
  }
  lassign $line edge group name
  if {[dict exists $listed $name]} { lappend faults "$name listed twice" }
  dict set listed $name $edge
  dict lappend edges $edge $name
}
dict for {name lef_pin} $lef_pins {
  lassign $lef_pin direction use shapes
  if {$use ne "SIGNAL"} continue
  if {![dict exists $listed $name]} { lappend faults "$name is not in the pin-order file" }
}
foreach {source pins} [list LEF $lef_pins DEF $def_pins] {
  dict for {edge names} $edges {
    set last ""
    foreach name $names {
      if {![dict exists $pins $name]} {
        lappend faults "$name of the pin-order file is not in the $source"
        continue
      }
      # The shape on the die edge; the LEF may add the pin's own metal inside.
      set shapes [lindex [dict get $pins $name] 2]
      set shape [lindex $shapes 0]
      foreach candidate $shapes {
        if {[side_of $candidate] ne "inside"} {
          set shape $candidate
          break
        }
      }
      if {$shape eq ""} {
        lappend faults "$name has no shape in the $source"
        continue
      }
      lassign $shape layer left bottom right top
      if {[side_of $shape] ne $edge} { lappend faults "$name is listed $edge and lies [side_of $shape] in the $source" }
      set position [expr {$edge in {north south} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
      if {$last ne ""} {
        lassign $last previous previous_position
        set ordered [expr {$edge in {north south} ? $position > $previous_position : $position < $previous_position}]
        if {!$ordered} {
          lappend faults "$name at [um $position] does not follow $previous at [um $previous_position] on the $edge edge of the $source"
        }
      }
      set last [list $name $position]
    }
  }
}
set counts [dict map {edge names} $edges { llength $names }]
result pin_order [expr {[dict size $listed] > 0 && ![llength $faults]}] \
  "[dict size $listed] pins listed, by edge {$counts}"
foreach fault [lrange $faults 0 19] { puts "     $fault" }
if {[llength $faults] > 20} { puts "     and [expr {[llength $faults] - 20}] more" }

# The obstructions and the pins' access are held against the layout by
# scripts/check_abstract_access.py.

finish
