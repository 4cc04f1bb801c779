# Guard: logic that legalization took into the channel rows, which are there for repeaters,
# goes back to its band and is legalized again.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
if {[evict_logic_between_bands]} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

source $::env(L2C_ROOT)/flow/lib/post_place.tcl
