# ============================================================================
# eco.tcl  ERROR register wired from spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Registers by their RTL name, without the suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {} register]} {
    dict set registers $register $inst
  }
}

proc register_inst {register} {
  if {![dict exists $::registers $register]} {
    error "rfd eco: no register $register"
  }
  return [dict get $::registers $register]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "rfd eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# The net and its copies through buffers and inverters, each with its
# polarity against the net (0 equal, 1 inverted)
proc net_copies {net} {
  set copies [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set flip [string match INV* [[$inst getMaster] getName]]
      set next [list [$output getNet] [expr {$parity ^ $flip}]]
      lappend copies $next
      lappend queue $next
    }
  }
  return $copies
}

# The copy of a net, of the wanted polarity, with a load nearest a point
proc nearest_copy {net parity point} {
  set best ""
  set best_distance 0
  foreach entry [net_copies $net] {
    lassign $entry copy copy_parity
    if {$copy_parity != $parity} continue
    foreach iterm [$copy getITerms] {
      set span [distance [inst_center [$iterm getInst]] $point]
      if {$best eq "" || $span < $best_distance} {
        set best $copy
        set best_distance $span
      }
    }
  }
  if {$best eq ""} {
    error "rfd eco: no copy of [$net getName] with polarity $parity"
  }
  return $best
}

# The source of a net back through buffers and inverters, with the parity
proc net_source {net} {
  set parity 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return [list $net $parity] }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list $net $parity] }
    if {[string match INV* [[$inst getMaster] getName]]} { set parity [expr {$parity ^ 1}] }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# ----------------------------------------------------------------------------
# Signals of the change
# ----------------------------------------------------------------------------

# Register outputs. Every flop drives QN, the complement of the register.
set byte_index_n {}
set packet_addr_n {}
foreach bit {0 1 2} {
  lappend byte_index_n [pin_net [register_inst "u_cfg.u_ring.byte_index\[$bit\]"] QN]
}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend packet_addr_n [pin_net [register_inst "u_cfg.u_ring.packet_addr\[$bit\]"] QN]
}
set packet_op_n [list [pin_net [register_inst "u_cfg.u_ring.packet_op\[0\]"] QN] \
                      [pin_net [register_inst "u_cfg.u_ring.packet_op\[1\]"] QN]]
set packet_local_n [pin_net [register_inst u_cfg.u_ring.packet_local] QN]

set ring_out_reg [register_inst "u_cfg.u_ring.ring_out\[0\]"]
set land_reg     [register_inst u_fetch.land]
set error_reg    [register_inst u_fetch.land_error]
set reset_reg    [register_inst "u_reset.core_rst\[3\]"]
set ring_reset_reg [register_inst u_reset.ring_rst]

# Byte acceptance is the AND of ring_in_vld, ring_rst_n and the inverted
# ring reset register. It is the first gate that ring_in_vld reaches
# through its buffers.
set take_net ""
set vld_net [[$block findBTerm ring_in_vld] getNet]
while {$take_net eq ""} {
  set loads {}
  foreach iterm [$vld_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "rfd eco: ring_in_vld fans out to [llength $loads] pins" }
  set gate [[lindex $loads 0] getInst]
  if {[string match BUF* [[$gate getMaster] getName]]} {
    set vld_net [[output_iterm $gate] getNet]
    continue
  }
  if {![string match AND3* [[$gate getMaster] getName]]} {
    error "rfd eco: ring_in_vld reaches [$gate getName], not the acceptance gate"
  }
  set sources {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} { lappend sources [net_source [$iterm getNet]] }
  }
  set ring_rst_n_net [[$block findBTerm ring_rst_n] getNet]
  set ring_reset_n [pin_net $ring_reset_reg QN]
  set found 0
  foreach entry $sources {
    lassign $entry source parity
    if {$source eq $ring_rst_n_net && $parity == 0} { incr found }
    if {$source eq $ring_reset_n && $parity == 0} { incr found }
  }
  if {$found != 2} { error "rfd eco: [$gate getName] is not ring_in_vld & ring_rst_n & ~ring_rst" }
  set take_net [[output_iterm $gate] getNet]
}

# Clock leaves. Each must come straight from a tree buffer, not a gate.
set core_leaf [pin_net $land_reg CLK]
set ring_leaf [pin_net $ring_out_reg CLK]
foreach leaf [list $core_leaf $ring_leaf] {
  set driver [[driver_iterm $leaf] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "rfd eco: [$leaf getName] is driven by [$driver getName], not a tree buffer"
  }
}

puts "rfd eco: take is [$take_net getName], core leaf [$core_leaf getName], ring leaf [$ring_leaf getName]"

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z]+\d?)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
dict for {group cells} $groups {
  if {[dict size $cells] != 15} { error "rfd eco: group $group has [dict size $cells] cells" }
}

# Groups by distance from the logic, nearest first
proc groups_by_distance {point} {
  set order {}
  dict for {group cells} $::groups {
    lappend order [list [distance [centroid [dict values $cells]] $point] $group]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] { lappend result [lindex $entry 1] }
  return $result
}

# A free spare of one of the roles, from the nearest group that has one
set used [dict create]
proc take_spare {order roles} {
  foreach group $order {
    foreach role $roles {
      foreach suffix {0 1} {
        set key ${role}${suffix}
        if {![dict exists $::groups $group $key] || [dict exists $::used $group $key]} continue
        dict set ::used $group $key 1
        return [list $group $key [dict get $::groups $group $key]]
      }
    }
  }
  error "rfd eco: no free spare of $roles"
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

set touched [dict create]
set spare_log {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "rfd eco: net $name exists" }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc group_tie {group level} {
  return [[ord::get_db_block] findNet spare_${group}_$level]
}

# One gate: FUNCTION is nand, nor, and, and_or (a & b | c), or_and_inv
# (~((a | b) & c)) or inv, INPUTS its nets and OUTPUT the net it drives
proc spare_gate {order function inputs output} {
  switch $function {
    nand       { set roles {nand aoi oai} }
    nor        { set roles {nor aoi oai} }
    and        { set roles {ao} }
    and_or     { set roles {ao} }
    or_and_inv { set roles {oai} }
    inv        { set roles {inv} }
    default    { error "rfd eco: no spare for $function" }
  }
  lassign [take_spare $order $roles] group key inst
  wire_spare $group $key $inst $function $inputs $output
}

proc wire_spare {group key inst function inputs output} {
  $inst setDoNotTouch 0
  set low  [group_tie $group lo]
  set high [group_tie $group hi]
  $low setDoNotTouch 0
  $high setDoNotTouch 0
  lassign $inputs a b c

  # Pins of each cell as the function uses it
  set role [string range $key 0 end-1]
  switch -- "$role $function" {
    "nand nand" - "nor nor" { set pins [list A $a B $b] }
    "aoi nand"        { set pins [list A1 $a A2 $b B1 $low B2 $low] }
    "aoi nor"         { set pins [list A1 $a A2 $high B1 $b B2 $high] }
    "oai nand"        { set pins [list A1 $a A2 $low B1 $b B2 $low] }
    "oai nor"         { set pins [list A1 $a A2 $b B1 $high B2 $high] }
    "oai or_and_inv"  { set pins [list A1 $a A2 $b B1 $c B2 $low] }
    "ao and"          { set pins [list A1 $a A2 $b B1 $low B2 $low] }
    "ao and_or"       { set pins [list A1 $a A2 $b B1 $c B2 $high] }
    "inv inv"         { set pins [list A $a] }
    "dff flop"        { set pins [list CLK $a D $b] }
    default           { error "rfd eco: $role cannot make $function" }
  }
  foreach {pin net} $pins { join_pin $inst $pin $net }
  join_pin $inst [expr {$role eq "dff" ? "QN" : "Y"}] $output
  $inst setDoNotTouch 1
  set names {}
  foreach {pin net} $pins { lappend names "$pin=[$net getName]" }
  lappend ::spare_log [list [$inst getName] $function $names [$output getName]]
  return $inst
}

# The nearest group with every one of the roles free
proc take_group {order keys} {
  foreach group $order {
    set free 1
    foreach key $keys {
      if {[dict exists $::used $group $key]} { set free 0 }
    }
    if {!$free} continue
    foreach key $keys { dict set ::used $group $key 1 }
    return $group
  }
  error "rfd eco: no group with $keys free"
}

# The router works from the global routes of the finished layout.
global_route -start_incremental

# Core side, by the landing registers: the flag holds, or is set by a
# landed error beat, and clears while the fetch unit's reset is high.
set core_order [groups_by_distance [inst_center $land_reg]]
set core_group [take_group $core_order {dff0 oai0 ao0}]
set core_cells [dict get $groups $core_group]
set core_point [centroid [dict values $core_cells]]

set error_n    [new_net eco_read_error_n]
set error_hold [new_net eco_read_error_hold]
set error_next [new_net eco_read_error_next]
set reset_n    [nearest_copy [pin_net $reset_reg QN] 0 $core_point]

wire_spare $core_group oai0 [dict get $core_cells oai0] or_and_inv \
  [list [pin_net $land_reg QN] [pin_net $error_reg QN] $error_n] $error_hold
wire_spare $core_group ao0 [dict get $core_cells ao0] and [list $reset_n $error_hold] $error_next
wire_spare $core_group dff0 [dict get $core_cells dff0] flop [list $core_leaf $error_next] $error_n

# Synchronizer by the ring node, both stages in one group. The inverters
# keep each stage at the polarity of its RTL register.
set ring_logic [concat [list $ring_out_reg] \
  [lmap bit {0 1 2} {register_inst "u_cfg.u_ring.byte_index\[$bit\]"}] \
  [lmap bit {0 1 2 3 4 5 6 7} {register_inst "u_cfg.u_ring.packet_addr\[$bit\]"}] \
  [list [register_inst "u_cfg.u_ring.packet_op\[0\]"] [register_inst "u_cfg.u_ring.packet_op\[1\]"] \
        [register_inst u_cfg.u_ring.packet_local]]]
set ring_order [groups_by_distance [centroid $ring_logic]]
set sync_group [take_group $ring_order {dff0 dff1 inv0 inv1}]
set sync_cells [dict get $groups $sync_group]

set capture_d [new_net eco_error_capture_d]
set capture_n [new_net eco_error_capture_n]
set sync_d    [new_net eco_error_sync_d]
set sync_n    [new_net eco_error_sync_n]

wire_spare $sync_group inv0 [dict get $sync_cells inv0] inv [list $error_n] $capture_d
wire_spare $sync_group dff0 [dict get $sync_cells dff0] flop [list $ring_leaf $capture_d] $capture_n
wire_spare $sync_group inv1 [dict get $sync_cells inv1] inv [list $capture_n] $sync_d
wire_spare $sync_group dff1 [dict get $sync_cells dff1] flop [list $ring_leaf $sync_d] $sync_n

# Read term of bit 0: a local read of 0x0E in byte 2, on a taken byte, with
# the synchronized flag. Pairs of true literals go into NAND gates and
# pairs of complements into NOR gates.
lassign $byte_index_n index0_n index1_n index2_n
lassign $packet_addr_n addr0_n addr1_n addr2_n addr3_n addr4_n addr5_n addr6_n addr7_n
lassign $packet_op_n op0_n op1_n

proc term {name} { return [new_net eco_read_$name] }

set read_op    [term op]
set addr_3     [term addr_3]
set addr_21    [term addr_21]
spare_gate $ring_order nor  [list $index1_n $op0_n] $read_op
spare_gate $ring_order nor  [list $packet_local_n $addr3_n] $addr_3
spare_gate $ring_order nor  [list $addr2_n $addr1_n] $addr_21

set index_n    [term index_n]
set op_n       [term op_n]
set addr_76_n  [term addr_76_n]
set addr_54_n  [term addr_54_n]
set addr_30_n  [term addr_30_n]
set addr_take_n [term addr_take_n]
spare_gate $ring_order nand [list $index2_n $index0_n] $index_n
spare_gate $ring_order nand [list $op1_n $read_op] $op_n
spare_gate $ring_order nand [list $addr7_n $addr6_n] $addr_76_n
spare_gate $ring_order nand [list $addr5_n $addr4_n] $addr_54_n
spare_gate $ring_order nand [list $addr0_n $addr_3] $addr_30_n
spare_gate $ring_order nand [list $addr_21 $take_net] $addr_take_n

set byte   [term byte]
set high   [term high]
set low    [term low]
spare_gate $ring_order nor  [list $index_n $op_n] $byte
spare_gate $ring_order nor  [list $addr_76_n $addr_54_n] $high
spare_gate $ring_order nor  [list $addr_30_n $addr_take_n] $low

set select_n [term select_n]
set flagged  [term flagged]
spare_gate $ring_order nand [list $byte $high] $select_n
spare_gate $ring_order nor  [list $select_n $sync_n] $flagged

# The term joins the D pin of ring_out[0] after its hold select, and it is
# qualified by take, so the register still holds when no byte is taken.
set ring_out_d [pin_net $ring_out_reg D]
set ring_out_next [new_net eco_ring_out_0_next]
[$ring_out_reg findITerm D] disconnect
touch $ring_out_d
spare_gate $ring_order and_or [list $flagged $low $ring_out_d] $ring_out_next
join_pin $ring_out_reg D $ring_out_next

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Log and result
# ----------------------------------------------------------------------------

set log [open $::env(REPORTS_DIR)/6_0_eco_spares.txt w]
puts $log "# spare  function  inputs  output"
foreach entry $spare_log {
  puts $log [join [list [lindex $entry 0] [lindex $entry 1] [join [lindex $entry 2] ,] [lindex $entry 3]] "  "]
}
close $log

set log [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $log $name }
close $log

puts "rfd eco: [llength $spare_log] spares used in groups [lsort -unique [lmap entry $spare_log {regsub {^spare_(\d+)_.*} [lindex $entry 0] {\1}}]]"
puts "rfd eco: [dict size $touched] nets touched, $rerouted wires taken up"

check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
