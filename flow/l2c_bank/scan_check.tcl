# l2c_bank scan chains traced on a database, and the chain list written for the shift simulation
source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl
read_db $::env(L2C_DB)

set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
check_scan_chains $scan_inputs $scan_outputs $::env(L2C_CHAINS)
