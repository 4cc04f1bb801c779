# Clock tree of the slice top: four roots, banks on chains from the port, tag macros hung on leaves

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
    set nearest ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set estimate [expr {$arrival + $delay + 0.2 * $distance}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $net $estimate $distance]
      }
      if {$distance > $reach} {
        continue
      }
      if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $estimate $distance]
      }
    }
    # nothing within reach: the nearest net of the tree
    if {$best eq ""} {
      set best $nearest
    }
    lassign $best net estimate distance
    set output [clock_buffer_at clkbuf_[string map {/ _} $name] $net [lindex $iterms 0]]
    foreach iterm $iterms {
      $iterm connect $output
    }
    puts [format "clock: %s from %s, %.1f um away, estimated at %.1f ps" $name [$net getName] $distance $estimate]
  }
}

# Tag macros go level with the mean of the top's flops. A tag macro's two clock pins, some 50 fF,
# give its buffer about 95 ps, twice a leaf's; taken as 45 ps, the macros came 130 ps late. Within
# 80 um of the macros at the north edge there are only leaf nets, too late for that, so the reach
# is 150 um.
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
  puts [format "clock: top flops at %.1f ps on average" $mean]
  hang_macros fakeregfile_128x64 [tree_taps] $mean 95 150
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

# A chain of repeaters from a net along a path of points (dbu), one at most every step_um and one
# at the path's end. Returns the net that the last one drives.
proc clock_chain {net points cell step_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set stops {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($step_um * $dbu))))}]
    for {set step 1} {$step <= $count} {incr step} {
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]]
    }
  }
  set index 0
  foreach stop $stops {
    lassign $stop x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }
  return $net
}

# Loads of a gated clock net split in two along the longer side of their box, until each part has
# at most size loads
proc split_loads {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A clock gate with hundreds of flops over a band has a deep subtree, and with the gates' branches
# built apart from the ungated flops nothing shortens it. Such a gate is cloned, each clone with the
# same enable and test enable and one cluster of the flops, placed at the cluster's centre.
proc clone_clock_gates {size} {
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set parts [split_loads $loads $size]
    if {[llength $parts] < 2} {
      continue
    }
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name [$inst getName]_clone$index
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set gated [odb::dbNet_create $block ${name}_gclk]
      $gated setSigType CLOCK
      [$clone findITerm GCLK] connect $gated
      lassign [centre_of $part] x y
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $gated
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    lassign [centre_of [lindex $parts 0]] x y
    $inst setLocation $x $y
    puts "clock: [$inst getName] split into [llength $parts] gates"
  }
  return $clones
}

# Clock roots of the top. Most sinks sit in the north band and the rest in the south band, 420 um
# apart, and a single tree rooted between them over the banks took 750 to 1,200 ps to reach them.
# Instead the port feeds four root buffers, one for the clock gates and one for the ungated flops
# of each band, each built as a tree of its own and levelled afterwards by delay buffers. The
# south roots hang on a trunk of repeaters down the column channel, and each bank pin on a chain of
# its own down the column channel and along its row. The builder sees only the roots' nets, so it
# neither delays the north roots to the south trunk nor holds the banks back by their insertion.
proc build_clock_roots {cell step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] column_left south_foot column_right north_head
  lassign [core_box] core_left core_bottom core_right core_top
  set middle [expr {($south_foot + $north_head) / 2}]
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set column_x [expr {round(($column_left + $column_right) / 2 * $dbu)}]
  set start_y [expr {round(($core_top - 5.0) * $dbu)}]
  set north_y [expr {round(($north_head + $core_top) / 2 * $dbu)}]
  set south_y [expr {round(($core_bottom + $south_foot) / 2 * $dbu)}]
  set master [[ord::get_db] findMaster $cell]

  set sinks [dict create]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set band [expr {[to_um $sink_y] > $middle ? "north" : "south"}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "regs"}]
    dict lappend sinks ${band}_$kind $iterm
  }

  # bank pins on chains of their own; the pins sit on the banks' north edges
  foreach bank [macros_of l2c_bank] {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set path_y [expr {$pin_y + round(2.0 * $dbu)}]
    set points [list [list $column_x $start_y] [list $column_x $path_y] [list $pin_x $path_y]]
    set net [clock_chain $clock_net $points $cell $step_um clkbuf_[$bank getName]]
    $pin disconnect
    $pin connect $net
  }

  set south_net [clock_chain $clock_net [list [list $column_x $start_y] [list $column_x $south_y]] \
    $cell $step_um clkbuf_south_trunk]
  set nets {}
  foreach name {north_gates north_regs south_gates south_regs} {
    if {![dict exists $sinks $name]} {
      continue
    }
    set root [odb::dbInst_create $block $master clkroot_$name]
    if {[string match north* $name]} {
      $root setLocation [expr {$port_x - [$master getWidth] / 2}] $north_y
      [$root findITerm A] connect $clock_net
    } else {
      $root setLocation $column_x $south_y
      [$root findITerm A] connect $south_net
    }
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    foreach iterm [dict get $sinks $name] {
      $iterm disconnect
      $iterm connect $net
    }
    [$root findITerm Y] connect $net
    lappend nets [$net getName]
    puts "clock: root $name with [llength [dict get $sinks $name]] sinks"
  }
  return $nets
}

# Mean late arrival of the flops under a net, through clock buffers and clock gates
proc mean_flop_arrival_under {net} {
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set arrival [late_arrival [$inst getName]/CLK]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Delay buffers ahead of the faster roots bring each root's flops level with the slowest root's.
# The bank pins count as one root, their flops the bank's insertion after them, and a north bank's
# chain, shorter than a south bank's, first gets delay buffers of its own.
proc level_clock_roots {cell step_ps} {
  sta::find_timing
  set block [ord::get_db_block]
  set means [dict create]
  set heads [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkroot_* [$inst getName]]} {
      set mean [mean_flop_arrival_under [[$inst findITerm Y] getNet]]
      if {$mean ne ""} {
        dict set means [$inst getName] $mean
        dict set heads [$inst getName] [list $inst]
      }
    }
  }

  set bank_arrivals [dict create]
  foreach bank [macros_of l2c_bank] {
    set arrival [late_arrival [$bank getName]/clk]
    if {$arrival ne ""} {
      dict set bank_arrivals [$bank getName] $arrival
    }
  }
  if {[dict size $bank_arrivals]} {
    set slowest [tcl::mathfunc::max {*}[dict values $bank_arrivals]]
    dict for {name arrival} $bank_arrivals {
      set count [expr {int(round(($slowest - $arrival) / $step_ps))}]
      puts [format "clock: %s pin at %.1f ps, %d delay buffers" $name $arrival $count]
      insert_clock_delay [$block findInst clkbuf_${name}_0] $cell $count
      dict lappend heads banks [$block findInst clkbuf_${name}_0]
    }
    dict set means banks [expr {$slowest + [bank_insertion]}]
  }

  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set count [expr {int(round(($latest - $mean) / $step_ps))}]
    puts [format "clock: %s flops at %.1f ps, %d delay buffers" $name $mean $count]
    foreach head [dict get $heads $name] {
      insert_clock_delay $head $cell $count
    }
  }
}

# Delay buffers ahead of a clock buffer's input, placed beside it
proc insert_clock_delay {buffer cell count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [$buffer getLocation] x y
  set name [$buffer getName]
  # A bank chain's head takes delay twice, against the other chains and then as a root.
  set index 0
  while {[$block findInst ${name}_delay$index] ne "NULL"} {
    incr index
  }
  for {set last [expr {$index + $count}]} {$index < $last} {incr index} {
    set input [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block $master ${name}_delay$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_delay${index}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
}
