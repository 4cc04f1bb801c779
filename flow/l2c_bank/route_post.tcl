# l2c_bank after global routing: slew, capacitance, setup and hold repaired on the routes.
# On the routes of bank_route_10 the stock setup repair stayed at -378.7 ps for 600 iterations and
# hold read -750 ps, both through clock nets routed with two to four times their estimated wire
# round the macro columns. With the macro band across the middle and clock nets on M5 and M6,
# the routes follow the estimates again, and the repair is bounded so that a stall cannot hold
# the run: what is left goes to the ECO stage on the routed database. The hold pass takes no
# iteration bound here (bank_route_15 went on past 300), only the buffer share.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing_helper -setup -max_iterations 400 -repair_tns 0
if {[catch {repair_timing_helper -hold -max_buffer_percent 4} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
