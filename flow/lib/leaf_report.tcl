# Clock arrivals of a database at one corner, read alone, by the kind of leaf driver above each sink
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(L2C_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(L2C_DB)
set ::clock_tree_built 1
read_sdc $::env(L2C_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(L2C_SPEF)]} {
  read_spef $::env(L2C_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::find_timing

proc leaf_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return "gate [regsub {_ASAP7.*} $master {}]"
  }
  return "buffer [regsub {_ASAP7.*} $master {}]"
}

set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict lappend groups "data macro" [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict lappend groups "on the port" [$inst getName]/CLK
  } else {
    dict lappend groups [leaf_kind [$driver getInst]] [$inst getName]/CLK
  }
}

puts "clock arrivals at $corner (ps)"
puts [format "%-22s %6s %8s %8s %8s" group sinks min mean max]
set all {}
dict for {group names} $groups {
  set arrivals {}
  foreach name $names {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {![llength $arrivals]} {
    puts [format "%-22s %6d unclocked" $group [llength $names]]
    continue
  }
  if {$group ne "data macro"} {
    set all [concat $all $arrivals]
  }
  puts [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
set all [lsort -real $all]
set count [llength $all]
puts [format "flops: %d, %.1f to %.1f ps, skew %.1f ps, 1%% to 99%% %.1f to %.1f ps" $count [lindex $all 0] [lindex $all end] \
  [expr {[lindex $all end] - [lindex $all 0]}] [lindex $all [expr {$count / 100}]] [lindex $all [expr {$count * 99 / 100}]]]
report_clock_skew -digits 1
