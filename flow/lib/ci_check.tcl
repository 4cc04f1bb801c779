# Checks of a placed level: constraints as written, macros, supplies and legality
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(L2C_ROOT)/flow/lib/checks.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L2C_CHECK_DB)

# The project's SDC is read again here, so that a name matching nothing shows in this log.
puts "reading $::env(L2C_SDC)"
read_sdc $::env(L2C_SDC)
puts "read $::env(L2C_SDC)"

set faults [check_endpoints]
incr faults [check_macros]

# A global placement leaves cells overlapping and off their rows, and the flow connects the supply
# pins of the cells added since the floorplan only after detailed placement (post_place.tcl). Such
# cells are connected here by the same rules and left out of the grid check, and legality waits
# for detailed placement.
if {$::env(L2C_CHECK_STAGE) eq "global"} {
  global_connect
  incr faults [check_supplies -floorplanning]
} else {
  incr faults [check_supplies]
  check_placement -verbose
}

write_def $::env(L2C_PLACED_DEF)
if {$faults} {
  error "ci checks: $faults faults"
}
puts "ci checks: clean"
