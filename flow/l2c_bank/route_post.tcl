# l2c_bank after global routing: slew, capacitance, setup and hold repaired on the routes.
# On the routes of bank_route_10 the stock setup repair stayed at -378.7 ps for 600 iterations and
# hold read -750 ps, both through clock nets routed with two to four times their estimated wire
# round the macro columns. With the macro band across the middle and clock nets on M5 and M6,
# the routes follow the estimates again, and the repair is bounded so that a stall cannot hold
# the run: what is left goes to the ECO stage on the routed database. The hold pass takes no
# iteration bound here (bank_route_15 went on past 300), only the buffer share.
estimate_parasitics -global_routing
# The scan-enable nets are constant under the SDC's case analysis, so repair_design never saw
# their slew. After the gates were cloned, one of them reached 211 clock-gate and flop SE pins
# across the bank, and sign-off read 2.48 ns at SS on run 17 (908 pins over 320 ps, 777 of them
# gate SE pins). The case analysis is lifted while slew and fanout are repaired.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired here with a margin of 25 ps. Run 17 went from -25.4 ps on its global routes
# to -57.0 ps on the routed extraction, and the swap ECO took back about 45 ps of that.
global_route -start_incremental
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup -max_iterations 400 -repair_tns 0
set ::env(SETUP_SLACK_MARGIN) $setup_margin

# Sizing stalls on u_comp/c2_fit (400 iterations at the same endpoint in bank_route_19), so the
# flops still under the margin get useful skew. Port registers keep their clocks, since the
# port budgets count from the mean flop.
source $::env(L2C_ROOT)/flow/lib/useful_skew.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
delay_late_captures BUFx2_ASAP7_75t_L 25 25 50 [port_registers {scan_en}]
report_worst_slack -max -digits 1
# Hold keeps the flow's margin of 10 ps. With 20 ps, 14,091 endpoints fell under it on the routes
# of bank_route_18, most of them SI pins of scan hops, and the pass had not ended after two hours.
if {[catch {repair_timing_helper -hold -max_buffer_percent 4} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
