# Clock tree of the slice top: tag macros and banks hung on the register tree after it is built

# Nets of the ungated tree, found from the clk port through clock buffers only, each with its
# driver and whether it drives register clock pins. A net behind a clock gate is never among them.
proc ungated_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        set leaf 1
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    lappend found [list $net [$net getFirstOutput] $leaf]
  }
  return $found
}

proc parked_clock_pins {master_name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] l2c_macro_clock_pins]
  if {$property eq "NULL"} {
    error "parked_clock_pins: no parked clock pins on the block"
  }
  set pins {}
  foreach entry [$property getValue] {
    lassign $entry inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pins [$inst findITerm $pin_name]
    }
  }
  return $pins
}

# A clock buffer of the leaves' own cell at a pin, driven from the given net
proc clock_buffer_at {name input_net iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  $output setSigType CLOCK
  return $output
}

# The bank's own insertion at the slow corner, midway between its earliest and latest flop, from
# the clock-tree-path arcs of its Liberty view
proc bank_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *l2c_bank_slow.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set values {}
      foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
          error "bank_insertion: $lib has no ${kind}_clock_tree_path"
        }
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  error "bank_insertion: no slow view of l2c_bank among SLOW_LIB_FILES"
}

proc late_arrival {pin_name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Tree nets with the late arrival at their driver, in ps, and the driver's place
proc tree_taps {} {
  set taps {}
  foreach entry [ungated_tree_nets] {
    lassign $entry net driver leaf
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival ne ""} {
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net $arrival $x $y]
    }
  }
  return $taps
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from the tree net within
# reach whose arrival, plus the buffer and its wire, comes nearest the target. The buffer is taken
# as the given delay plus 0.2 ps/um of wire, and the report that follows checks the estimate.
proc hang_macros {master_name taps target delay reach} {
  set macros [dict create]
  foreach iterm [parked_clock_pins $master_name] {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$arrival + $delay + 0.2 * $distance}]
      if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $estimate $distance]
      }
    }
    if {$best eq ""} {
      error "hang_macros: no tree net within $reach um of $name"
    }
    lassign $best net estimate distance
    set output [clock_buffer_at clkbuf_[string map {/ _} $name] $net [lindex $iterms 0]]
    foreach iterm $iterms {
      $iterm connect $output
    }
    puts [format "clock: %s from %s, %.1f um away, estimated at %.1f ps" $name [$net getName] $distance $estimate]
  }
}

# Tag macros go level with the mean of the top's flops, and bank pins that far ahead of it as the
# bank's own insertion, so that the bank's flops come level too. The tree builder would instead
# delay the whole register tree to match the banks. A tag macro's two clock pins load its buffer
# more than a leaf's flops do, hence the larger delay taken for it.
proc hang_macro_clocks {} {
  estimate_parasitics -placement
  sta::find_timing
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set arrival [late_arrival [$inst getName]/CLK]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set insertion [bank_insertion]
  puts [format "clock: top flops at %.1f ps on average, bank insertion %.1f ps" $mean $insertion]
  set taps [tree_taps]
  hang_macros fakeregfile_128x64 $taps $mean 45 80
  hang_macros l2c_bank $taps [expr {$mean - $insertion}] 30 150
}

# Clock arrival at each group of sinks: the latest at the slowest corner and the earliest at the
# fastest corner of the session, in ps
proc report_clock_groups {} {
  sta::find_timing
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict lappend groups "top flops" [$inst getName]/CLK
    } elseif {[string match ICG* $master]} {
      dict lappend groups "clock gates" [$inst getName]/CLK
    } elseif {$master eq "fakeregfile_128x64"} {
      dict lappend groups "tag macros" [$inst getName]/rclk [$inst getName]/wclk
    } elseif {$master eq "l2c_bank"} {
      dict lappend groups "bank clk pins" [$inst getName]/clk
    }
  }
  puts [format "%-14s %6s %9s %9s %9s %9s %9s" group pins "late max" "late mean" "late min" "early min" "spread"]
  dict for {group names} $groups {
    set late {}
    set early {}
    foreach name $names {
      set vertex [lindex [[get_pins $name] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        lappend late [sta::time_sta_ui [$path arrival]]
      }
      set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$path ne "NULL"} {
        lappend early [sta::time_sta_ui [$path arrival]]
      }
    }
    if {![llength $late]} {
      puts [format "%-14s %6d no arrival" $group [llength $names]]
      continue
    }
    set late_max [tcl::mathfunc::max {*}$late]
    set late_min [tcl::mathfunc::min {*}$late]
    puts [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $names] $late_max \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $late_min [tcl::mathfunc::min {*}$early] \
      [expr {$late_max - $late_min}]]
  }
}
