# Violating setup paths at the slow corner, grouped by start and end register with bit indices folded
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(L2C_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc fold {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\$_[A-Z_]+_$} $name {} name
  return $name
}

set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
  set path [$path_end path]
  set pins [$path pins]
  # the path runs from the clock source, so the start is the first cell past the clock gates
  set start ""
  foreach pin [lreverse $pins] {
    set cell [$pin instance]
    if {$cell eq "" || $cell eq "NULL" || [get_full_name $cell] eq ""} {
      continue
    }
    if {![string match ICG* [get_property $cell ref_name]]} {
      set start [fold [get_full_name $cell]]
      break
    }
  }
  if {$start eq ""} {
    set start [fold [get_full_name [lindex $pins end]]]
  }
  set end [fold [get_full_name [[$path_end pin] instance]]]
  set depth 0
  foreach pin $pins {
    set cell [$pin instance]
    if {[get_property $pin direction] ne "output" || [string match *place* [get_full_name $pin]]} {
      continue
    }
    if {$cell ne "" && $cell ne "NULL" && ![string match ICG* [get_property $cell ref_name]]} {
      incr depth
    }
  }
  set key "$start -> $end"
  if {![dict exists $groups $key]} {
    dict set groups $key [list [$path_end slack] 0 $depth]
  }
  lassign [dict get $groups $key] worst count deepest
  dict set groups $key [list $worst [incr count] [expr {max($deepest, $depth)}]]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
puts [format "%-100s %9s %6s %6s" "start -> end" "slack ps" "ends" "depth"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst count depth
  puts [format "%-100s %9.1f %6d %6d" $key [sta::time_sta_ui $worst] $count $depth]
}
