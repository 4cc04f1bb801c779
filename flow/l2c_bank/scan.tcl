# l2c_bank scan chains, stitched by placement after global placement
source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl

set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
stitch_scan_chains $scan_inputs $scan_outputs BUFx4_ASAP7_75t_L
check_scan_chains $scan_inputs $scan_outputs $::env(RESULTS_DIR)/3_3_scan_chains.txt
