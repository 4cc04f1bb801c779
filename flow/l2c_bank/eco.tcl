# l2c_bank: timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# The global router is started ahead of any edit: without it, the first change to a net
# crashed in GlobalRouter::addDirtyNet.
global_route -start_incremental

# Parasitics come from the final report's extraction. extract_parasitics in this session would
# annotate nothing for timing, and it rewrites every net's wire, after which detailed_route
# breaks nets that were never touched (DRT-0206). Nets that the repair changes are estimated
# from placement.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup is repaired by threshold swaps and sizing only. Buffer removal and rebuffering read the
# global routes, which a routed database holds only in part (RSZ-0074).
repair_timing_helper -setup -sequence vt_swap,sizeup -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -max_iterations $::env(L2C_ECO_SETUP_ITERATIONS) -repair_tns 0
repair_timing_helper -hold -max_buffer_percent 1

# legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the new cells find no room among locked ones, the others are freed. Every cell that
# moves then counts as changed.
if {[catch {detailed_placement} message]} {
  puts "eco: legalization among locked cells failed, so every cell may move"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells that changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new, resized or moved cells"

# routes of every net on a changed cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental

# The router keeps the wires of every other net. It may still move a neighbour's wire to
# clear a violation.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args -verbose 1

# Rerouted long nets can break antenna rules again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args -verbose 1
  incr antenna_rounds
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  error "eco: $violations routing violations or unrouted nets left"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
