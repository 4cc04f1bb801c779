# l2c_bank after the clock tree.
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists,
# and setup and hold are repaired against it here instead of in the stock tree step.
source $::env(L2C_ROOT)/flow/lib/macro_clocks.tcl
source $::env(L2C_ROOT)/flow/lib/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
estimate_parasitics -placement
balance_register_tree clk

# Port registers go within 25 ps of the mean flop, about half of sign-off's 47 ps, which leaves
# room for extraction and for the leaves that are split before global routing.
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
balance_port_registers clk {scan_en} 25 BUFx2_ASAP7_75t_SL

# Data macros are clocked ahead of the flops. Their inputs then need no hold buffers for the
# macro's 50 ps of hold, and the read paths behind its 218 ps clock-to-output gain the same time.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
hang_macros_on_tree $::env(L2C_MACRO_CLOCK_OFFSET) BUFx6f_ASAP7_75t_SL

# once more, now that the mean arrival has moved
read_sdc $::env(L2C_SDC)
# Shift mode gives the ports no hold budget, against 20 ps in functional mode, and the routed
# bank of bank_route_15 missed hold there by up to 19.3 ps at FF (510 endpoints in its sign-off
# run). The shift budget is taken as a second minimum on every input, so that one hold repair
# serves both modes; the SDC written after the tree keeps it for the later stages.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.txt

# Setup is repaired with scan_en held low, as in functional mode. Its tree of some 15,000 pins
# was built for slew and misses the functional period by over a nanosecond, which only the
# 10 ns shift clock has to meet.
repair_timing_helper -setup

# The database is written ahead of the hold repair, to study what is left or start again from it.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_setup.odb

# SI pins are timed for hold whatever scan_en holds, and the repair's hold pass stalls on them
# (26 ns of hold TNS left after 6,000 iterations). Most of them follow a hop between two clock
# leaves, so the chains are first put in leaf order within windows of placed flops, and the SI
# pins that still miss get buffers.
source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
restitch_scan_by_clock $scan_outputs
check_scan_chains $scan_inputs $scan_outputs $::env(RESULTS_DIR)/4_1_scan_chains.txt
estimate_parasitics -placement
repair_scan_hold BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN) 10

# The pass is bounded at 12% of the instances, and running into the bound (RSZ-0060) leaves what
# is left to global route.
if {[catch {repair_timing_helper -hold -max_buffer_percent 12} message]} {
  puts "hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.txt
