# l2c_slice after the clock tree
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl

# macro clock pins back on the tree
set_propagated_clock [all_clocks]
hang_macro_clocks
detailed_placement

# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists,
# and setup and hold are repaired against it here instead of in the stock tree step.
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
estimate_parasitics -placement
report_clock_groups

# scan_en stays held low. The timer keeps the SI checks of the shift paths under that constant,
# so hold repair sees them. Freed, the enable's own tree of 8,300 pins would set 9,700 setup
# endpoints up to 2.6 ns short of the functional period, which it never has to meet.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups
