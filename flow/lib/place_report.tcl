# Placed timing at the slow corner, with the cell mix and Vt shares
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(L2C_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slack
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -corner slow

# cells and threshold voltages
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 lvt 0 sdfh 0 icg 0 buffers 0]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL $name]} { dict incr counts slvt } elseif {[string match *_L $name]} { dict incr counts lvt }
  if {[string match SDFH* $name]} { dict incr counts sdfh }
  if {[string match ICG* $name]} { dict incr counts icg }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d, cell area %.1f um2" [dict get $counts cells] [expr {$area / double($dbu * $dbu)}]]
puts [format "SLVT %d (%.1f%%), LVT %d" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts lvt]]
puts [format "scan flops %d, clock gates %d, buffers %d" \
  [dict get $counts sdfh] [dict get $counts icg] [dict get $counts buffers]]
report_design_area
