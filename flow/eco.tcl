# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(RFD_ROOT)/flow/macro_hold.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extraction of the routed wires, read for each corner on its own, as
# sign-off times one corner at a time.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_corners 5_4_eco_before

# Every cell, its master, place and nets, to find the nets that the
# repair touches
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Delay cells that went in for hold before the clocks were routed can
# outlast their need, and the repair only adds. On ends under the setup
# margin whose hold has over 20 ps to spare they are taken out, and the hold
# repair below puts back what the routed clocks ask for.
set spare_delay {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $::env(RFD_ECO_SETUP_MARGIN)] {
  set hold_path [lindex [find_timing_paths -path_delay min -to [get_property $path endpoint]] 0]
  if {[get_property $hold_path slack] < $::env(RFD_ECO_HOLD_MARGIN) + 20} continue
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $inst] && [string match hold* [get_full_name $inst]] && [string match HB* [get_property $inst ref_name]]} {
      lappend spare_delay [get_full_name $inst]
    }
  }
}
# Without names, remove_buffers takes out every buffer, the clock tree too.
set spare_delay [lsort -unique $spare_delay]
if {[llength $spare_delay]} {
  remove_buffers {*}$spare_delay
}
puts "rfd eco: [llength $spare_delay] delay cells taken off late paths"

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(RFD_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# The delay cells are freed for hold, as at the clock tree.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(RFD_ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
puts "rfd eco: [place_macro_hold_cells $before] hold cells of macro inputs moved into the pin channels"
puts "rfd eco: [repair_design_holding $before] delay cells held for the repair of limits"

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
  if {[dict exists $before $name]} {
    foreach net_name [lindex [dict get $before $name] 2] { dict set touched $net_name 1 }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $entry 2] { dict set touched $net_name 1 }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "rfd eco: [dict size $touched] nets touched, $rerouted wires taken up"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners 5_4_eco
write_db $::env(RESULTS_DIR)/5_4_eco.odb
