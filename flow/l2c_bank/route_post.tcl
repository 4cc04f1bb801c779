# l2c_bank after global routing: slew, capacitance, setup and hold repaired on the routes.
# On the routes of bank_route_10 the stock setup repair stayed at -378.7 ps for 600 iterations and
# hold read -750 ps, both through clock nets routed with two to four times their estimated wire
# round the macro columns. With the macro band across the middle and clock nets on M5 and M6,
# the routes follow the estimates again, and the repair is bounded so that a stall cannot hold
# the run: what is left goes to the ECO stage on the routed database. The hold pass takes no
# iteration bound here (bank_route_15 went on past 300), only the buffer share.
# Estimates on the global routes are scaled to the sign-off extraction (route_rc.tcl). With the
# platform's values, bank_route_19 read -4.8 ps here and -62.7 ps as routed, and 210 pins that read
# 290 to 317 ps of slew here read up to 390 ps at sign-off.
source $::env(L2C_ROOT)/flow/l2c_bank/route_rc.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The scan-enable nets are constant under the SDC's case analysis, so repair_design never saw
# their slew. After the gates were cloned, one of them reached 211 clock-gate and flop SE pins
# across the bank, and sign-off read 2.48 ns at SS on run 17 (908 pins over 320 ps, 777 of them
# gate SE pins). The case analysis is lifted while slew and fanout are repaired.
# Slew is repaired to 20% under the limit. On the scaled estimates the 210 pins above read 1.07
# times lower than sign-off's extraction on average and 1.24 at most.
proc repair_slew_with_scan {} {
  unset_case_analysis [get_ports scan_en]
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : ""}]
  set ::env(SLEW_MARGIN) 20
  repair_design_helper
  if {$slew_margin eq ""} {
    unset ::env(SLEW_MARGIN)
  } else {
    set ::env(SLEW_MARGIN) $slew_margin
  }
  set_case_analysis 0 [get_ports scan_en]
}
repair_slew_with_scan
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired here with a margin of 10 ps. With the platform's values the margin was 25 ps,
# since run 17 went from -25.4 ps on its global routes to -57.0 ps on the routed extraction; on
# the scaled estimates the routes should lose little, and the swap ECO takes what is left.
global_route -start_incremental
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup -max_iterations 400 -repair_tns 0
set ::env(SETUP_SLACK_MARGIN) $setup_margin

# Sizing stalls on u_comp/c2_fit (400 iterations at the same endpoint in bank_route_19), so the
# flops still under the margin get useful skew. Port registers keep their clocks, since the
# port budgets count from the mean flop.
source $::env(L2C_ROOT)/flow/lib/useful_skew.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
delay_late_captures BUFx2_ASAP7_75t_L 10 25 50 [port_registers {clk scan_en}]
report_worst_slack -max -digits 1
# Hold keeps the flow's margin of 10 ps. With 20 ps, 14,091 endpoints fell under it on the routes
# of bank_route_18, most of them SI pins of scan hops, and the pass had not ended after two hours.
# The pass is bounded at 1,500 iterations: in bank_route_26 it took hold TNS from -21.4 ns to
# -5.3 ns in its first 1,540 and then added about a buffer an iteration for no gain, with one SI
# pin stuck at -42.0 ps. What is left goes to the ECO on the routed database.
if {[catch {repair_timing_helper -hold -max_buffer_percent 4 -max_iterations 1500} message]} {
  puts "hold repair stopped: $message"
}
# The setup repair sizes clock-gate clones up, whose SE pins then load the scan-enable nets again:
# bank_route_35 read 322.9 ps at three clone SE pins after it, and bank_route_32 was signed off
# with 33 pins over the 320 ps limit, the worst 542.5 ps on the compressor clones' scan enable.
# So slew is repaired once more on the final cells, still with the case analysis lifted.
repair_slew_with_scan
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
