# Chains of a slice database: the top's traced and checked, then the list of all 40 for the
# scan shift simulation
source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/scan_list.tcl
read_db $::env(L2C_DB)

set scan_inputs {}
set scan_outputs {}
for {set port 32} {$port < 40} {incr port} {
  lappend scan_inputs "scan_in\[$port\]"
  lappend scan_outputs "scan_out\[$port\]"
}
check_scan_chains $scan_inputs $scan_outputs $::env(L2C_CHAINS).top
write_scan_chains $::env(L2C_CHAINS) 40
