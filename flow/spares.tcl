# ============================================================================
# spares.tcl  Spare-cell groups for metal-only fixes
# ============================================================================
#
# Runs after the tap cells, so that the groups are fixed before global
# placement and the placer works round them. Every spare and its tie nets
# are dont_touch, so that no repair resizes, removes or reuses them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Group contents in two rows of about 3.4 um, west to east, and the tie of
# each cell's inputs
set group_cells {
  0 dff0  DFFHQNx1_ASAP7_75t_L lo
  0 tielo TIELOx1_ASAP7_75t_L  -
  0 tiehi TIEHIx1_ASAP7_75t_L  -
  0 inv0  INVx2_ASAP7_75t_L    lo
  0 inv1  INVx2_ASAP7_75t_L    lo
  0 buf0  BUFx2_ASAP7_75t_L    lo
  0 nand0 NAND2x1_ASAP7_75t_L  lo
  0 nand1 NAND2x1_ASAP7_75t_L  lo
  0 nor0  NOR2x1_ASAP7_75t_L   hi
  0 nor1  NOR2x1_ASAP7_75t_L   hi
  1 dff1  DFFHQNx1_ASAP7_75t_L lo
  1 aoi0  AOI22x1_ASAP7_75t_L  lo
  1 oai0  OAI22x1_ASAP7_75t_L  hi
  1 ao0   AO22x1_ASAP7_75t_L   lo
  1 xor0  XOR2x1_ASAP7_75t_L   lo
}

# Pattern: a checkerboard of 18 um squares, whose points lie at most 18 um
# from every point of the core along x and y. The 2 um left to the 20 um
# reach absorb the moves to free sites.
set pitch 18.0
set reach 20.0
set search 12.0

set row_widths {0 0}
foreach {line role master tie} $group_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 570 "spares: no master $master"
  }
  lset row_widths $line [expr {[lindex $row_widths $line] + [$cell getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Free sites by row
#
# A row is free where no placed instance and no hard placement blockage
# lies. The soft blockages over the macro pin channels do not count, since
# the channels' own sites must be in reach of a group too.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach span $placed {
    lassign $span x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend taken [list $x0 $x1]
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] $taken]
}
set rows_at [dict create]
set index 0
foreach entry $rows {
  dict lappend rows_at [lindex $entry 2] $index
  incr index
}
puts "rfd spares: [llength $rows] rows, [llength $placed] placed instances and blockages, group width [format %.3f [expr {double($group_width) / $dbu}]] um"

# Nearest free place for a group to a point: a run of the group's width in
# a row and in the row above it, as the lower row's index, the upper row's
# index and x
proc clear {taken at width} {
  foreach span $taken {
    if {[lindex $span 0] < $at + $width && [lindex $span 1] > $at} { return 0 }
  }
  return 1
}

proc nearest_place {rows rows_at x y width limit} {
  set best {}
  set best_distance $limit
  set index 0
  foreach entry $rows {
    lassign $entry row left bottom right top step taken
    set dy [expr {abs($top - $y)}]
    if {$dy >= $best_distance || ![dict exists $rows_at $top]} { incr index; continue }
    set wanted [expr {$x - $width / 2.0}]
    foreach upper [dict get $rows_at $top] {
      lassign [lindex $rows $upper] - upper_left - upper_right - - upper_taken
      set low_x  [expr {max($left, $upper_left)}]
      set high_x [expr {min($right, $upper_right)}]
      if {$high_x - $low_x < $width} continue
      set start [expr {$left + round(($wanted - $left) / double($step)) * $step}]
      set start [expr {max($low_x, min($high_x - $width, $start))}]
      foreach direction {1 -1} {
        for {set at $start} {$at >= $low_x && $at + $width <= $high_x} {incr at [expr {$direction * $step}]} {
          set distance [expr {abs($at + $width / 2.0 - $x) + $dy}]
          if {$distance >= $best_distance} break
          if {[clear $taken $at $width] && [clear $upper_taken $at $width]} {
            set best [list $index $upper $at]
            set best_distance $distance
            break
          }
        }
      }
    }
    incr index
  }
  return $best
}

# One group at a free place, fixed, with its inputs on its tie cells
proc place_group {rows_name lower upper at width group_cells name} {
  upvar $rows_name rows
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set low  [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  set lines [list $lower $upper]
  set x [list $at $at]
  foreach {line role master tie} $group_cells {
    set row [lindex $rows [lindex $lines $line] 0]
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell ${name}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $x $line] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$tie eq "hi" ? $high : $low}]
      } elseif {$role eq "tielo"} {
        $iterm connect $low
      } elseif {$role eq "tiehi"} {
        $iterm connect $high
      }
    }
    $inst setDoNotTouch 1
    lset x $line [expr {[lindex $x $line] + [$cell getWidth]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  foreach index $lines {
    set entry [lindex $rows $index]
    lset entry 6 [concat [lindex $entry 6] [list [list $at [expr {$at + $width}]]]]
    lset rows $index $entry
  }
}

set groups 0
set dbu_pitch [expr {$pitch * $dbu}]
set dbu_width $group_width
set dbu_search [expr {$search * $dbu}]
set skipped {}

# Groups on the pattern
set column_count [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu_pitch))}]
set row_count    [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu_pitch))}]
for {set j 0} {$j < $row_count} {incr j} {
  for {set i [expr {$j % 2}]} {$i < $column_count} {incr i 2} {
    set x [expr {[$core xMin] + ($i + 0.5) * $dbu_pitch}]
    set y [expr {[$core yMin] + ($j + 0.5) * $dbu_pitch}]
    set run [nearest_place $rows $rows_at $x $y $dbu_width $dbu_search]
    if {![llength $run]} {
      lappend skipped [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
      continue
    }
    place_group rows {*}$run $dbu_width $group_cells [format spare_%02d $groups]
    incr groups
  }
}
puts "rfd spares: $groups groups on the pattern, [llength $skipped] points without free sites nearby: $skipped"

# Groups where a site is still out of reach
#
# Points on the macros have no group, and the rows beside and above the
# macros get one at their farthest uncovered site until every site lies
# within the reach.
proc group_centers {block} {
  set centers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend centers $group [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
  set points {}
  dict for {group values} $centers {
    set xs [concat [lmap {a b c d} $values {set a}] [lmap {a b c d} $values {set b}]]
    set ys [concat [lmap {a b c d} $values {set c}] [lmap {a b c d} $values {set d}]]
    lappend points [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                   [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  }
  return $points
}

# Distance along a row is the lower envelope of the groups' distances, each
# rising one for one away from its group. Between two neighbouring groups in
# x it is the lesser of a rising and a falling line, so its maximum there is
# where they cross or at an end of the span.
proc farthest_site {rows points} {
  set worst -1
  set where {}
  foreach entry $rows {
    lassign $entry row left bottom right top step taken
    set y [expr {($bottom + $top) / 2.0}]
    set first [expr {$left + $step / 2.0}]
    set last  [expr {$right - $step / 2.0}]
    set offsets {}
    foreach {gx gy} $points {
      lappend offsets [list $gx [expr {abs($gy - $y)}]]
    }
    set offsets [lsort -real -index 0 $offsets]
    set count [llength $offsets]
    set suffix [lrepeat [expr {$count + 1}] 1e18]
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $offsets $k] gx d
      lset suffix $k [expr {min([lindex $suffix [expr {$k + 1}]], $d + $gx)}]
    }
    set prefix 1e18
    set low $first
    for {set k 0} {$k <= $count} {incr k} {
      set high [expr {$k < $count ? min($last, [lindex $offsets $k 0]) : $last}]
      if {$high >= $low} {
        set rise $prefix
        set fall [lindex $suffix $k]
        set x [expr {max($low, min($high, ($fall - $rise) / 2.0))}]
        set value [expr {min($x + $rise, $fall - $x)}]
        if {$value > $worst} {
          set worst $value
          set where [list $x $y]
        }
      }
      if {$k < $count} {
        lassign [lindex $offsets $k] gx d
        set prefix [expr {min($prefix, $d - $gx)}]
        set low [expr {max($low, $gx)}]
      }
    }
  }
  return [list $worst {*}$where]
}

set dbu_reach [expr {$reach * $dbu}]
set added 0
while {1} {
  lassign [farthest_site $rows [group_centers $block]] worst x y
  if {$worst <= $dbu_reach} break
  set run [nearest_place $rows $rows_at $x $y $dbu_width $dbu_search]
  if {![llength $run] || $added >= 40} {
    utl::error FLW 571 [format "spares: the site at (%.1f, %.1f) is %.1f um from a group and none can be added" \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$worst / $dbu}]]
  }
  place_group rows {*}$run $dbu_width $group_cells [format spare_%02d $groups]
  incr groups
  incr added
}
puts [format "rfd spares: %d groups (%d added for reach), %d cells, farthest site %.2f um from a group" \
  $groups $added [expr {$groups * [llength $group_cells] / 4}] [expr {$worst / $dbu}]]
