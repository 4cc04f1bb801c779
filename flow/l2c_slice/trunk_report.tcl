# Clock trunk, local trees and boundary windows of a slice database, with wires from placement or
# global routing (L2C_PARASITICS), and hold at FF where the boundary windows matter
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L2C_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
source $::env(L2C_ROOT)/flow/lib/leaf_drivers.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl
switch $::env(L2C_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
}
sta::find_timing
set block [ord::get_db_block]

# trunk points at SS
puts "trunk arrivals at SS (ps)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[regexp {^clk(trunk|tap)_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "  %-28s x %7.2f y %7.2f  A %6.1f  Y %6.1f" [$inst getName] [to_um $x] [to_um $y] \
      [late_arrival [$inst getName]/A] [late_arrival [$inst getName]/Y]]
  }
}
foreach bank [slice_banks] {
  puts [format "  %-28s %6.1f" "[$bank getName]/clk" [late_arrival [$bank getName]/clk]]
}

# local trees against the bank flops
set means [bank_mean_flops $::env(L2C_BANK_INSERTION)]
set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
puts [format "bank mean flops %s, mean %.1f ps" [dict map {bank value} $means {format %.1f $value}] $target]
foreach name {clktap_north_west clktap_north_east clktrunk_end} {
  set arrivals {}
  set queue [list [[[$block findInst $name] findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend arrivals [late_arrival [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "tree %-18s %5d flops %6.1f to %6.1f ps, mean %6.1f ps (%+.1f)" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [expr {$mean - $target}]]
}
report_clock_groups

# trunk layers from the route guides
if {$::env(L2C_PARASITICS) eq "global_routing"} {
  puts "trunk guides (um by layer)"
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![regexp {^clk(trunk|tap)_} [$net getName]]} {
      continue
    }
    set lengths [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set rule [$net getNonDefaultRule]
    puts [format "  %-32s %-9s %s" [$net getName] [expr {$rule eq "NULL" ? "" : [$rule getName]}] \
      [join [lmap layer [lsort [dict keys $lengths]] {format "%s:%.0f" $layer [to_um [dict get $lengths $layer]]}]]]
  }
}

# boundary registers and their windows
puts "boundary registers outside their windows"
report_boundary_windows [boundary_registers] $::env(L2C_BANK_INSERTION) 25

# hold at FF
puts "hold at FF: fill port input registers"
report_checks -path_delay min -to [get_pins u_fill_in/port_data*/D] -scenes fast -format end -group_path_count 3
puts "hold at FF: bank inputs"
report_checks -path_delay min -to [get_pins {u_bank0/* u_bank1/* u_bank2/* u_bank3/*}] -scenes fast -format end -group_path_count 3
puts "hold at FF: registers capturing from the banks"
report_checks -path_delay min -from [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}] -scenes fast -format end -group_path_count 3
puts "worst hold at fast"
report_checks -path_delay min -group_path_count 1 -format slack_only -scenes fast
report_worst_slack -max -digits 1
report_tns -digits 1
