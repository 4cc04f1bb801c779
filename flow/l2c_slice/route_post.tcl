# l2c_slice after global routing: slew, capacitance, setup and hold repaired on the routes
# The stock repair at this stage took the worst endpoints from -164.9 to -115.0 ps in 950
# iterations and 26 minutes and had not reached hold (slice_route_17), so each pass is bounded
# here as in the bank, and what is left goes to the ECO stage.
estimate_parasitics -global_routing
repair_design_helper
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
if {[catch {repair_timing_helper -hold -max_buffer_percent 6} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
