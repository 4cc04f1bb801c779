# Clock tree of the slice top: a designed trunk to the bank pins and local trees of the bands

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

# The four banks, also while global routing holds them under the copy of their view that it
# routes over (route.tcl)
proc slice_banks {} {
  return [concat [macros_of l2c_bank] [macros_of l2c_bank_route]]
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
    } elseif {$master in {l2c_bank l2c_bank_route}} {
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

# A repeater of the trunk at a point in um, driving a new net under the trunk's rule
proc trunk_buffer {name cell x y input_net ndr} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$ndr ne ""} {
    $net setNonDefaultRule $ndr
  }
  return $net
}

# Middle of the widest stretch from low to high, in um, that no supply strap of a layer covers
# where it crosses the line at across: along x for a vertical layer, along y for a horizontal one.
# A rank of 1 gives the next widest stretch, where there is one.
proc open_line {layer_name low high across {rank 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set at [expr {round($across * $dbu)}]
  set covered {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical && [$box yMin] <= $at && [$box yMax] >= $at} {
          lappend covered [list [to_um [$box xMin]] [to_um [$box xMax]]]
        } elseif {!$vertical && [$box xMin] <= $at && [$box xMax] >= $at} {
          lappend covered [list [to_um [$box yMin]] [to_um [$box yMax]]]
        }
      }
    }
  }
  set stretches {}
  set from $low
  foreach strap [concat [lsort -real -index 0 $covered] [list [list $high $high]]] {
    lassign $strap strap_low strap_high
    set to [expr {min($strap_low, $high)}]
    if {$to > $from} {
      lappend stretches [list [expr {$to - $from}] [expr {($from + $to) / 2.0}]]
    }
    set from [expr {max($from, $strap_high)}]
  }
  set stretches [lsort -real -decreasing -index 0 $stretches]
  return [lindex $stretches [expr {min($rank, [llength $stretches] - 1)}] 1]
}

# The top's trunk (Clock plan): a port repeater, a trunk repeater and the split point down the
# column channel, a north and a south tap with an arm to each bank pin, and an extension from the
# south tap to the south band. Returns the local tree roots {north_west net north_east net south net}.
# The vertical runs take the widest stretch of the channel that the M7 straps leave, since the
# channel's own strap pair sits on its centre line, and the south arms the widest stretch of the
# row channel between M6 straps (one pair ran along its middle, and the router dropped the rule on
# an arm there to clear the congestion).
proc build_clock_trunk {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ndr [create_ndr -name CLK_TRUNK -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}]
  set ndr [$block findNonDefaultRule CLK_TRUNK]
  set boxes [channel_boxes]
  lassign [dict get $boxes column] column_left south_foot column_right north_head
  lassign [dict get $boxes row] row_left row_bottom row_right row_top
  lassign [core_box] core_left core_bottom core_right core_top
  set column_x [expr {($column_left + $column_right) / 2}]
  set north_tap_y [expr {$north_head + 2.16}]
  set south_tap_y [open_line M6 $row_bottom $row_top $column_x]
  set split_y [expr {($north_tap_y + $south_tap_y) / 2}]
  set trunk_x [open_line M7 $column_left $column_right $split_y]
  set upper_x [open_line M7 $column_left $column_right $split_y 1]
  puts [format "clock trunk: column channel at x = %.3f um, trunk at x = %.3f um (%.3f um above the split), split at y = %.3f um, taps at %.3f and %.3f um" \
    $column_x $trunk_x $upper_x $split_y $north_tap_y $south_tap_y]

  # The trunk down to the split point runs beside the north branch, which goes back up from there.
  # On one line the two rules did not fit the cells between the straps, and the router dropped the
  # rule on the trunk (GRT-0273), so the trunk above the split takes the other side of the straps.
  set clock_net [[$block findBTerm clk] getNet]
  set port_net [trunk_buffer clktrunk_port $cell $upper_x [expr {$core_top - 3.0}] $clock_net $ndr]
  set trunk_net [trunk_buffer clktrunk_upper $cell $upper_x [expr {$north_head - 6.0}] $port_net $ndr]
  set split_net [trunk_buffer clktrunk_split $cell $trunk_x $split_y $trunk_net $ndr]

  # Arms from each tap to a repeater beside each bank pin, which sits at the middle of the bank's
  # north edge. The global router takes a clock net that drives a register's clock pin, as the
  # bank pin is, for a leaf of the tree and routes it on the signal layers (M2 and M4 in
  # slice_route_24), so each arm ends on a repeater and only the stub to the pin is a leaf net.
  set roots [dict create]
  foreach bank [slice_banks] {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [to_um $pin_x]
    set north [expr {[to_um $pin_y] > $split_y}]
    set tap_y [expr {$north ? $north_tap_y : $south_tap_y}]
    set toward [expr {$pin_x < $column_x ? 1 : -1}]
    set side [expr {$toward > 0 ? "west" : "east"}]
    set arm_net [trunk_buffer clktrunk_[$bank getName] $cell $column_x $tap_y $split_net $ndr]
    set end_net [trunk_buffer clktrunk_pin_[$bank getName] $cell [expr {$pin_x + 2.5 * $toward}] $tap_y $arm_net ""]
    $pin disconnect
    $pin connect $end_net
    if {$north} {
      set root [trunk_buffer clktap_north_$side $cell $pin_x $north_tap_y $end_net ""]
      dict set roots north_$side $root
    }
  }

  # extension to the south band, whose tree hangs on the trunk's end without a tap buffer
  set extension_net [trunk_buffer clktrunk_extension $cell $trunk_x $south_tap_y $split_net $ndr]
  set middle_net [trunk_buffer clktrunk_lower $cell $trunk_x [expr {($south_tap_y + $core_bottom) / 2}] $extension_net $ndr]
  set end_net [trunk_buffer clktrunk_end $cell $trunk_x [expr {$south_foot - 7.0}] $middle_net ""]
  dict set roots south $end_net
  return $roots
}

# Leaf drivers on the clock port's net move to the local tree of their place: the north band's
# west or east half, or the south band, split at the trunk's split point.
proc hang_leaves_on_roots {roots} {
  set block [ord::get_db_block]
  set boxes [channel_boxes]
  lassign [dict get $boxes column] column_left south_foot column_right north_head
  lassign [dict get $boxes row] row_left row_bottom row_right row_top
  set column_x [expr {($column_left + $column_right) / 2}]
  set split_y [expr {($north_head + 2.16 + ($row_bottom + $row_top) / 2) / 2}]
  set counts [dict create]
  foreach iterm [input_loads [[$block findBTerm clk] getNet]] {
    set inst [$iterm getInst]
    if {[string match clktrunk_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[to_um $y] < $split_y} {
      set root south
    } elseif {[to_um $x] < $column_x} {
      set root north_west
    } else {
      set root north_east
    }
    $iterm disconnect
    $iterm connect [dict get $roots $root]
    dict incr counts $root
  }
  dict for {root count} $counts {
    puts "clock: $count leaf drivers on the $root tree"
  }
}

# Trunk cells stay on the channel's centre line from here on.
proc fix_clock_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Local trees level with the bank flops: the mean of the bank pins' arrival plus the bank's own
# insertion from its view, or insertion_ps where the view has an ideal clock, plus offset_ps. A
# tree whose flops come more than half a step early gets delay buffers ahead of its root, and one
# that comes as late loses them again, over a few rounds on the parasitics of the stage. A tree
# still late without any delay of its own (the south band's, which spans the whole band) holds
# the bank pins back instead, so that the trees stay level with each other and with the banks.
# The pins take pin_cell, since a BUFx4f on a bank pin's 22 fF took 33 ps, two steps at once.
# Bank pins that come more than half a pin step before the latest are held back first: the arms
# are matched in wire, but on global routes the south pins of slice_route_24 came 25 ps early.
proc level_local_trees {cell step_ps insertion_ps {offset_ps 0} {rounds 3} {pin_cell BUFx12f_ASAP7_75t_SL} {pin_step_ps 17}} {
  set block [ord::get_db_block]
  set roots {clktap_north_west clktap_north_east clktrunk_end}
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing
    set pins {}
    set arrivals [dict create]
    foreach bank [slice_banks] {
      set arrival [late_arrival [$bank getName]/clk]
      if {$arrival ne ""} {
        lappend pins $arrival
        dict set arrivals $bank $arrival
      }
    }
    if {[catch {bank_insertion} insertion]} {
      set insertion $insertion_ps
    }
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion + $offset_ps}]
    puts [format "clock: bank pins %s ps, bank insertion %.1f ps, target %.1f ps" \
      [join [lmap {bank arrival} $arrivals {format "%s %.1f" [$bank getName] $arrival}] ", "] $insertion $target]

    # bank pins level with the latest of them
    set latest [tcl::mathfunc::max {*}$pins]
    set held 0
    dict for {bank arrival} $arrivals {
      set count [expr {round(($latest - $arrival) / $pin_step_ps)}]
      if {$count > 0} {
        delay_bank_pins $pin_cell $count [list $bank]
        incr held
      }
    }
    if {$held} {
      puts "clock: $held bank pins held back to the latest"
      estimate_parasitics_again
      continue
    }

    set means [dict create]
    set late 0.0
    foreach name $roots {
      set root [$block findInst $name]
      set mean [mean_flop_arrival_under [[$root findITerm Y] getNet]]
      dict set means $name $mean
      set late [expr {max($late, $mean - [clock_delay_count $root] * $step_ps - $target)}]
    }
    set count [expr {round($late / $step_ps)}]
    if {$count > 0} {
      puts [format "clock: trees %.1f ps late at best, %d delay buffers at each bank pin" $late $count]
      delay_bank_pins $pin_cell $count
      estimate_parasitics_again
      continue
    }
    set changed 0
    foreach name $roots {
      set root [$block findInst $name]
      set mean [dict get $means $name]
      set count [expr {round(($target - $mean) / $step_ps)}]
      if {$count > 0} {
        insert_clock_delay $root $cell $count
      } elseif {$count < 0} {
        set count [expr {-[remove_clock_delay $root [expr {-$count}]]}]
      }
      puts [format "clock: %s flops at %.1f ps, %+d delay buffers" $name $mean $count]
      if {$count != 0} {
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics_again
  }
  return $target
}

# Late arrivals of the flops under each leaf driver that no boundary window governs, by driver
proc free_leaf_arrivals {roles} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $roles [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set arrival [late_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
      dict lappend leaves [[[$net getFirstOutput] getInst] getName] $arrival
    }
  }
  return $leaves
}

# Nets of the builder's own buffers below the roots, as {net arrival x y}
proc builder_taps {} {
  set taps {}
  foreach entry [ungated_tree_nets] {
    lassign $entry net driver leaf
    if {$leaf || $driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {![regexp {^clkbuf_(leaf_|[1-9])} $driver_name]} {
      continue
    }
    set arrival [late_arrival $driver_name/[[$driver getMTerm] getName]]
    if {$arrival ne ""} {
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net $arrival $x $y]
    }
  }
  return $taps
}

# Clock input at the head of the leaf delay buffers ahead of a leaf driver
proc leaf_chain_input {driver} {
  set input [clock_input $driver]
  while {$input ne "" && [$input getNet] ne "NULL"} {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match clkdelay_leaf_* [[$source getInst] getName]]} {
      break
    }
    set input [[$source getInst] findITerm A]
  }
  return $input
}

# Leaves without a boundary role are held within tolerance_ps of the trees' target. The builder's
# last level reaches its nets over about 33 ps, and a leaf driver's own stage takes 13 ps for an
# ICGx2 on one flop to 54 ps for an ICGx3 on 16 flops over 30 um, so levelling the roots alone left
# these leaves 40 ps early to 33 ps late. A leaf outside the band first moves to the builder net
# within reach_um whose arrival, with 4 ps and 0.25 ps/um of wire, brings its flops nearest the
# target. An early leaf that no net brings inside gets a delay buffer ahead of its driver instead.
# A net takes at most per_tap moved leaves, since each one loads it and delays its other leaves.
proc level_free_leaves {cell target_ps tolerance_ps {reach_um 40} {per_tap 3} {rounds 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roles [boundary_roles]
  set taken [dict create]
  set moved 0
  set added 0
  set delayed 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing
    set taps [builder_taps]
    set early {}
    set late 0
    set changes 0
    dict for {driver_name arrivals} [free_leaf_arrivals $roles] {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set error [expr {$mean - $target_ps}]
      if {abs($error) <= $tolerance_ps} {
        continue
      }
      set input [leaf_chain_input [$block findInst $driver_name]]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        continue
      }
      set input_arrival [late_arrival [[$input getInst] getName]/[[$input getMTerm] getName]]
      if {$input_arrival eq ""} {
        continue
      }
      set stage [expr {$mean - $input_arrival}]
      lassign [$input getAvgXY] found x y
      set best ""
      set best_error $error
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$net eq [$input getNet] || $distance > $reach_um
            || ([dict exists $taken $net] && [dict get $taken $net] >= $per_tap)} {
          continue
        }
        set estimate [expr {$arrival + 4.0 + 0.25 * $distance + $stage - $target_ps}]
        if {abs($estimate) < abs($best_error) - 3.0} {
          set best $net
          set best_error $estimate
        }
      }
      if {$best ne ""} {
        $input disconnect
        $input connect $best
        dict incr taken $best
        incr moved
        incr changes
      } elseif {$error < 0} {
        lappend early $input
      } else {
        incr late
      }
    }
    foreach input $early {
      while {[$block findInst clkdelay_leaf_$added] ne "NULL"} {
        incr added
      }
      clock_delay_buffer clkdelay_leaf_$added $cell $input
      incr added
      incr delayed
      incr changes
    }
    puts "level_free_leaves: round $round, $changes leaves changed, [llength $early] of them delayed, $late late leaves left"
    if {!$changes} {
      break
    }
    estimate_parasitics_again
  }
  puts "level_free_leaves: $moved leaves moved to other builder nets, $delayed delay buffers"
}

# Delay buffers in the chain ahead of a clock buffer
proc clock_delay_count {buffer} {
  set count 0
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match [$buffer getName]_delay* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}

# Delay buffers between each of the banks (all of them by default) and its arm's end, placed beside
# the pin
proc delay_bank_pins {cell count {banks {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {![llength $banks]} {
    set banks [slice_banks]
  }
  foreach bank $banks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set serial 0
      while {[$block findInst clkdelay_pin_[$bank getName]_$serial] ne "NULL"} {
        incr serial
      }
      set name clkdelay_pin_[$bank getName]_$serial
      set delay [odb::dbInst_create $block $master $name]
      $delay setLocation [expr {$x - [$master getWidth] / 2}] $y
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      [$delay findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
    }
  }
}

# Up to count delay buffers taken out from ahead of a clock buffer. Returns how many.
proc remove_clock_delay {buffer count} {
  set block [ord::get_db_block]
  set removed 0
  while {$removed < $count} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match [$buffer getName]_delay* [[$driver getInst] getName]]} {
      break
    }
    set delay [$driver getInst]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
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

# Top registers at the bank boundary, as a dict of instance name to {role banks}. A register whose
# output reaches a bank input through logic alone launches into that bank, one that a bank output
# reaches captures from it, and one that does both has the role both. Clock and scan pins are left
# out, since shift mode has budgets of its own.
proc boundary_registers {} {
  set found [dict create]
  foreach bank [slice_banks] {
    set bank_name [$bank getName]
    foreach direction {launch capture} {
      set queue {}
      foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} \
          || [regexp {^(clk|scan_)} [[$iterm getMTerm] getName]]} {
          continue
        }
        if {$direction eq "launch" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lappend queue $net
        }
      }
      set seen [dict create]
      while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$direction eq "launch" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {![string match ICG* [$master getName]]} {
              set name [$inst getName]
              lassign [expr {[dict exists $found $name] ? [dict get $found $name] : {{} {}}}] role banks
              if {$role ne "" && $role ne $direction} {
                set role both
              } else {
                set role $direction
              }
              if {$bank_name ni $banks} {
                lappend banks $bank_name
              }
              dict set found $name [list $role $banks]
            }
            continue
          }
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
              continue
            }
            if {$direction eq "launch" ? [$other isInputSignal] : [$other isOutputSignal]} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return $found
}

# Role of each boundary register, for building leaf drivers of one role each
proc boundary_roles {} {
  set roles [dict create]
  dict for {name entry} [boundary_registers] {
    dict set roles $name [lindex $entry 0]
  }
  return $roles
}

# Mean flop of each bank: its pin's late arrival plus the bank's own insertion, in ps
proc bank_mean_flops {insertion_ps} {
  if {[catch {bank_insertion} insertion]} {
    set insertion $insertion_ps
  }
  set means [dict create]
  foreach bank [slice_banks] {
    set arrival [late_arrival [$bank getName]/clk]
    if {$arrival ne ""} {
      dict set means [$bank getName] [expr {$arrival + $insertion}]
    }
  }
  return $means
}

# Window of a boundary register's clock in ps, as {low high}: a launching register 0 to window_ps
# after the mean flop of every bank it feeds, a capturing one 0 to window_ps before it. A register
# of both roles has no window and is kept at the mean of its banks' means.
proc boundary_window {role banks means window_ps} {
  set values [lmap bank $banks {dict get $means $bank}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  switch $role {
    launch { return [list $latest [expr {$earliest + $window_ps}]] }
    capture { return [list [expr {$latest - $window_ps}] $earliest] }
    default {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      return [list $mean $mean]
    }
  }
}

# Boundary registers grouped by their leaf driver, as a dict of driver name to {role arrivals low high}
# with the registers' late arrivals and the narrowest window among them
proc boundary_leaves {registers means window_ps} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {name entry} $registers {
    lassign $entry role banks
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set arrival [late_arrival $name/CLK]
    if {$net eq "NULL" || $arrival eq "" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getName]
    lassign [boundary_window $role $banks $means $window_ps] low high
    if {[dict exists $leaves $driver]} {
      lassign [dict get $leaves $driver] leaf_role arrivals leaf_low leaf_high
      if {$leaf_role ne $role} {
        set role mixed
      }
      dict set leaves $driver [list $role [concat $arrivals $arrival] [expr {max($low, $leaf_low)}] \
        [expr {min($high, $leaf_high)}]]
    } else {
      dict set leaves $driver [list $role [list $arrival] $low $high]
    }
  }
  return $leaves
}

# Boundary registers outside their window, counted by role, and the worst distance in ps
proc report_boundary_windows {registers insertion_ps window_ps} {
  sta::find_timing
  set means [bank_mean_flops $insertion_ps]
  set counts [dict create]
  dict for {name entry} $registers {
    lassign $entry role banks
    set arrival [late_arrival $name/CLK]
    if {$arrival eq ""} {
      continue
    }
    lassign [boundary_window $role $banks $means $window_ps] low high
    set miss [expr {$arrival < $low ? $arrival - $low : ($arrival > $high ? $arrival - $high : 0.0)}]
    lassign [expr {[dict exists $counts $role] ? [dict get $counts $role] : {0 0 0.0 0.0}}] total outside early late
    incr total
    if {abs($miss) > 0.05} {
      incr outside
    }
    dict set counts $role [list $total $outside [expr {min($early, $miss)}] [expr {max($late, $miss)}]]
  }
  puts [format "%-8s %9s %8s %10s %10s" role registers outside "most early" "most late"]
  dict for {role entry} $counts {
    lassign $entry total outside early late
    puts [format "%-8s %9d %8d %10.1f %10.1f" $role $total $outside $early $late]
  }
  return $counts
}

# Each leaf of boundary registers of one role is brought into its window. A late leaf moves its
# driver's clock input to the tree net within reach_um that comes nearest the window's middle,
# estimating 0.2 ps/um for the wire as hang_macros does. An early leaf then gets delay buffers
# ahead of its driver, one a round, until its registers are no longer early on average. Trunk
# nets, the roots' own nets and leaf nets are never taps, and a tap takes at most per_tap moved
# leaves: with 124 leaves moved onto the nets next to the roots, within 60 um and without a
# bound, the whole tree slowed and the latest capturing register went from 26.7 to 70.1 ps past
# its window.
proc balance_boundary_leaves {registers cell insertion_ps window_ps {reach_um 40} {per_tap 3} {rounds 5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::find_timing
  set means [bank_mean_flops $insertion_ps]

  # Late leaves first give back the delay buffers of an earlier pass, one a round while the leaf
  # stays no earlier than its window. The pass after the tree delays leaves on placement
  # parasitics, and on global routes 231 of the 265 capturing registers still outside their
  # window were late behind such a buffer (slice_route_26), which nothing took out again.
  set shed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set late {}
    dict for {driver_name entry} [boundary_leaves $registers $means $window_ps] {
      lassign $entry role arrivals low high
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$role eq "mixed" || $mean <= $high} {
        continue
      }
      set input [clock_input [$block findInst $driver_name]]
      if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set delay [[[$input getNet] getFirstOutput] getInst]
      if {![string match clkdelay_bound_* [$delay getName]]} {
        continue
      }
      set step [expr {[late_arrival [$delay getName]/Y] - [late_arrival [$delay getName]/A]}]
      if {$mean - $step >= $low} {
        lappend late $delay
      }
    }
    if {![llength $late]} {
      break
    }
    foreach delay $late {
      set input [[$delay findITerm A] getNet]
      set output [[$delay findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $delay} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      incr shed
    }
    estimate_parasitics_again
    sta::find_timing
    puts "balance_boundary_leaves: round $round, [llength $late] late leaves without a delay buffer"
  }

  # late leaves onto earlier taps
  set taps {}
  foreach entry [ungated_tree_nets] {
    lassign $entry net driver leaf
    if {$leaf || $driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[regexp {^clk(trunk|tap)_} $driver_name] || [regexp {^clkbuf_0_} $driver_name]} {
      continue
    }
    set arrival [late_arrival $driver_name/[[$driver getMTerm] getName]]
    if {$arrival ne ""} {
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net $arrival $x $y]
    }
  }
  set moved 0
  set taken [dict create]
  dict for {driver_name entry} [boundary_leaves $registers $means $window_ps] {
    lassign $entry role arrivals low high
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$role eq "mixed" || $mean <= $high} {
      continue
    }
    set driver [$block findInst $driver_name]
    set input [clock_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      continue
    }
    set parent [$input getNet]
    set parent_arrival [late_arrival $driver_name/[[$input getMTerm] getName]]
    if {$parent_arrival eq ""} {
      continue
    }
    set middle [expr {($low + $high) / 2.0}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_error [expr {$mean - $middle}]
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$net eq $parent || $distance > $reach_um || $arrival >= $parent_arrival
          || ([dict exists $taken $net] && [dict get $taken $net] >= $per_tap)} {
        continue
      }
      set estimate [expr {$mean - $parent_arrival + $arrival + 0.2 * $distance}]
      if {abs($estimate - $middle) < $best_error} {
        set best $net
        set best_error [expr {abs($estimate - $middle)}]
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      dict incr taken $best
      incr moved
    }
  }
  estimate_parasitics_again

  # early leaves, one delay buffer a round
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing
    set early {}
    dict for {driver_name entry} [boundary_leaves $registers $means $window_ps] {
      lassign $entry role arrivals low high
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$role ne "mixed" && $mean < $low} {
        lappend early $driver_name
      }
    }
    if {![llength $early]} {
      break
    }
    foreach driver_name $early {
      set input [clock_input [$block findInst $driver_name]]
      if {$input ne ""} {
        while {[$block findInst clkdelay_bound_$added] ne "NULL"} {
          incr added
        }
        clock_delay_buffer clkdelay_bound_$added $cell $input
        incr added
      }
    }
    estimate_parasitics_again
    puts "balance_boundary_leaves: round $round, [llength $early] early leaves delayed"
  }
  puts "balance_boundary_leaves: $shed delay buffers taken out, $moved late leaves moved to earlier taps, $added delay buffers"
}

# Parasitics again from what the stage has. After global route the caller has started an
# incremental route, which takes the changed nets here and starts again. Cells and nets made
# directly in the database leave the estimator inconsistent for global routes, and the next repair
# stops on EST-0104 even after a new route, so placement parasitics are estimated once in between,
# which clears that.
proc estimate_parasitics_again {} {
  if {[grt::have_routes]} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}
