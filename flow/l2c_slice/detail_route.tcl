# l2c_slice before detailed routing: the banks' own view back in place of their route view
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
# The swap compares the two masters' timing arcs, and without the route view's Liberty the timer
# crashed in it (signal 11 in sta::equivCellsArcs).
read_liberty -corner slow $::env(RESULTS_DIR)/l2c_bank_route_slow.lib
read_liberty -corner fast $::env(RESULTS_DIR)/l2c_bank_route_fast.lib
set bank_view [[ord::get_db] findMaster l2c_bank]
foreach bank [macros_of l2c_bank_route] {
  $bank swapMaster $bank_view
}
