# l2c_slice after the clock tree.
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists,
# and setup and hold are repaired against it here instead of in the stock tree step.
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
