# l2c_slice after global routing: slew, capacitance, setup and hold repaired on the routes
# The stock repair at this stage took the worst endpoints from -164.9 to -115.0 ps in 950
# iterations and 26 minutes and had not reached hold (slice_route_17), so each pass is bounded
# here as in the bank, and what is left goes to the ECO stage.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl

# Local trees levelled again, and the boundary registers brought back into their windows, on the
# routes. Levelled on placement parasitics alone, the south band came 40 ps after the north band
# on global routes (slice_route_24).
estimate_parasitics -global_routing
report_clock_groups
global_route -start_incremental
set tree_target [level_local_trees BUFx4f_ASAP7_75t_SL 15 $::env(L2C_BANK_INSERTION) $::env(L2C_TREE_OFFSET) 4]
level_free_leaves BUFx4f_ASAP7_75t_SL $tree_target 15 40 3 4
set boundary [boundary_registers]
balance_boundary_leaves $boundary BUFx4f_ASAP7_75t_SL $::env(L2C_BANK_INSERTION) 25
detailed_placement
global_route -end_incremental
# placement parasitics first, against EST-0104 (estimate_parasitics_again)
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_groups
report_boundary_windows $boundary $::env(L2C_BANK_INSERTION) 25

# The scan-enable nets are constant under the SDC's case analysis, so repair_design never saw
# their slew (the bank's cloned gates read 2.48 ns on their SE pins at SS in bank_route_17). The
# case analysis is lifted while slew and fanout are repaired.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing_helper -setup -max_iterations 600 -repair_tns 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
# Only the bound (RSZ-0060) may end the pass. Any other error, such as a failed incremental
# route, is raised again, since it leaves the database without routes for what follows.
if {[catch {repair_timing_helper -hold -max_buffer_percent 6} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

report_clock_groups
report_boundary_windows $boundary $::env(L2C_BANK_INSERTION) 25
