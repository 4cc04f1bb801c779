# Scan flops go in right after synthesis, so that placement sees their area and pins
source $::env(L2C_ROOT)/flow/lib/scan.tcl
swap_scan_flops
