# Clock arrivals of a slice database at one corner, read alone as sign-off reads it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(L2C_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(L2C_DB)
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(L2C_SPEF)]} {
  read_spef $::env(L2C_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "clock arrivals at $corner (ps)"
report_clock_groups
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
