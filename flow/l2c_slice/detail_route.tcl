# l2c_slice before detailed routing: the banks' own view back in place of their route view
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
set bank_view [[ord::get_db] findMaster l2c_bank]
foreach bank [macros_of l2c_bank_route] {
  $bank swapMaster $bank_view
}
