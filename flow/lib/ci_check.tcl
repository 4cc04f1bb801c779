# CI checks on a placed level: constraints as written, macros, supplies and legality
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(L2C_ROOT)/flow/lib/checks.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The project's SDC is read again here, so that a name matching nothing shows in this log.
puts "reading $::env(L2C_SDC)"
read_sdc $::env(L2C_SDC)
puts "read $::env(L2C_SDC)"

set faults [check_endpoints]
incr faults [check_macros]
incr faults [check_supplies]
check_placement -verbose

write_def $::env(L2C_PLACED_DEF)
if {$faults} {
  error "ci checks: $faults faults"
}
puts "ci checks: clean"
