# Abstract of a level: its LEF, and the Liberty view of one corner.
# Each corner is written in a session of its own, since a view written with
# several corners loaded takes the slow clock-to-output at every corner.
# A routed level is extracted and timed on its tree, a level after its tree has
# estimated wires and its tree, and a placed one (the trial view) has estimated
# wires and an ideal clock.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(L2C_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# RVT cells that a level's ECO may have placed
if {[info exists ::env(L2C_RVT_[string toupper $corner]_LIBS)]} {
  foreach lib $::env(L2C_RVT_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(L2C_ABSTRACT_DB)

# No driver on clk in a view, and only the macros' derates: the top applies its own 5% to
# the view's arcs, while a macro with a typical view only needs 10% on its delays and checks
# (specification, Clocks, modes and corners).
set ::l2c_timing_view 1
set routed [expr {$::env(L2C_ABSTRACT_STAGE) eq "routed"}]
set tree [expr {$::env(L2C_ABSTRACT_STAGE) eq "tree"}]
if {$routed || $tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(L2C_SDC)
unset_timing_derate
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] == 0} {
    continue
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_check $cells
  set_timing_derate -early 1.10 -cell_check $cells
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer sees extracted wires only once they are read back from a SPEF.
  set spef $::env(L2C_VIEWS)/extracted_$corner.spef
  write_spef $spef
  read_spef $spef
} elseif {$tree} {
  set_propagated_clock [all_clocks]
  source_env_var_if_exists LAYER_PARASITICS_FILE
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(L2C_VIEWS)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(L2C_VIEWS)/$name.lef
}
