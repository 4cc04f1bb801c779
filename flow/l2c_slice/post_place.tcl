# Guard: logic that legalization took into the channel rows, which are there for repeaters,
# goes back to its band and is legalized again.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
if {[evict_logic_between_bands]} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Setup repair with ideal clocks, so that the tree starts from a placement that meets the
# clock. Gate cloning is left out, since a clone is legalized where it lands, and the channel
# rows would take clones of the logic at the bands' edges.
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -repair_tns 100
detailed_placement
check_placement -verbose
if {[evict_logic_between_bands]} {
  detailed_placement
  check_placement -verbose
}

source $::env(L2C_ROOT)/flow/lib/post_place.tcl
