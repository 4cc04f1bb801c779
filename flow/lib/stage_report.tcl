# Timing and cell mix of a level after the clock tree in functional mode: setup at the slow
# corner, hold at both, with wires from placement, global routing or extraction (L2C_PARASITICS)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# RVT cells that a level's ECO may have placed
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}] {
  if {[info exists ::env(L2C_RVT_[string toupper $corner]_LIBS)]} {
    foreach lib $::env(L2C_RVT_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(L2C_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

switch $::env(L2C_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    # a level's own scaling of estimates on global routes, as its flow reads them
    if {[info exists ::env(L2C_ROUTE_RC)] && $::env(L2C_ROUTE_RC) ne ""} {
      source $::env(L2C_ROUTE_RC)
    }
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # The timer sees extracted wires only once they are read back from a SPEF.
    write_spef $::env(OBJECTS_DIR)/stage_report.spef
    read_spef $::env(OBJECTS_DIR)/stage_report.spef
  }
}

# slack
report_tns -digits 1
report_wns -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "worst hold at $corner"
  report_checks -path_delay min -group_path_count 1 -format slack_only -scenes $corner
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -scenes fast
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scenes slow
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells, threshold voltages and the buffers that hold repair added
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 hold 0]
set area 0
set hold_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "cells %d, cell area %.1f um2" [dict get $counts cells] [expr {$area / $dbu2}]]
puts [format "SLVT %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" [dict get $counts hold] [expr {$hold_area / $dbu2}] \
  [expr {100.0 * $hold_area / $area}]]
report_design_area
