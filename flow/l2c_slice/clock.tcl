# l2c_slice after the clock tree
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl

# Local trees levelled with the bank flops, then the tag macros' clock pins back on the tree
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups
set tree_target [level_local_trees BUFx4f_ASAP7_75t_SL 15 $::env(L2C_BANK_INSERTION) $::env(L2C_TREE_OFFSET) 4]
estimate_parasitics -placement

# Leaves without a boundary role within 15 ps of the trees' target
level_free_leaves BUFx4f_ASAP7_75t_SL $tree_target 15 40 3 4
detailed_placement
estimate_parasitics -placement
hang_macro_clocks
detailed_placement

# Boundary registers into their windows around the mean flop of their banks
estimate_parasitics -placement
set boundary [boundary_registers]
report_boundary_windows $boundary $::env(L2C_BANK_INSERTION) 25
balance_boundary_leaves $boundary BUFx4f_ASAP7_75t_SL $::env(L2C_BANK_INSERTION) 25
detailed_placement
estimate_parasitics -placement
report_boundary_windows $boundary $::env(L2C_BANK_INSERTION) 25

# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists,
# and setup and hold are repaired against it here instead of in the stock tree step.
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
estimate_parasitics -placement
report_clock_groups

# The gate clones share the enable and scan_en nets of their original, which were buffered for
# one gate only (slew up to 659 ps at the clones' SE pins in slice_route_17), so those nets are
# repaired again with scan_en free.
source $::env(L2C_ROOT)/flow/lib/scan_enable.tcl
estimate_parasitics -placement

# Chains in clock-leaf order, and buffers of their own for the SI pins that still miss hold,
# on which the repair's hold pass stalls. The reorder needs each chain's end on its port buffer,
# which a repair buffer on the last flop's output hides, and such a chain keeps its order.
set scan_inputs {}
set scan_outputs {}
for {set port 32} {$port < 40} {incr port} {
  lappend scan_inputs "scan_in\[$port\]"
  lappend scan_outputs "scan_out\[$port\]"
}
foreach output $scan_outputs {
  if {[catch {restitch_scan_by_clock [list $output]} message]} {
    puts "clock: $output keeps its order: $message"
  }
}

# New hops between the bands get repeaters, and chains left without loads go.
source $::env(L2C_ROOT)/flow/l2c_slice/spans.tcl
remove_idle_spans
buffer_long_nets BUFx12f_ASAP7_75t_L
check_scan_chains $scan_inputs $scan_outputs $::env(RESULTS_DIR)/4_1_scan_chains.txt
estimate_parasitics -placement

# scan_en stays held low. The timer keeps the SI checks of the shift paths under that constant,
# so hold repair sees them. Freed, the enable's own tree of 8,300 pins would set 9,700 setup
# endpoints up to 2.6 ns short of the functional period, which it never has to meet.
# Setup repair takes the worst 5% of the failing endpoints only. The rest fail by the clock
# gates' early clock and the banks' clock-to-output, which it cannot mend: with all of them it
# spent 17 minutes moving TNS from -97 to -86 ns, and 1,000 iterations on the worst 5% took 16.
repair_timing_helper -setup -repair_tns 5 -max_iterations 300

estimate_parasitics -placement
repair_scan_hold BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN) 10

# The hold pass is bounded at 10% of the instances. What it leaves goes to global route.
# Most hold misses are at the port registers of the crossbar and the fabric, clocked about 100 ps
# after the reference register of the port budgets. With BUFx2 alone the pass reached its bound
# at -70 ps (7,875 buffers, slice_route_18). The hold buffers (HB*xp67) give two to three times
# the delay of a BUFx2 for the area, so they are freed for this pass only.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
# Only the bound (RSZ-0060) may end the pass, and any other error stops the stage.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped: $message"
}
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups

# supplies for the hanging and repair buffers
global_connect
