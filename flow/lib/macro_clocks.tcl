# Macro clock pins kept off the tree builder and hung on the register tree after it.
# Left on the root net, the builder gives the macros a tree of their own, which reaches them
# well before the registers and turns into hold repair on every macro input.

proc detach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  set ::detached_macro_clocks [list $clock_port $detached]
  puts "detach_macro_clocks: [llength $detached] macro clock pins off [$net getName]"
}

# Nets reached from the clock port through buffers and inverters only, so not behind a clock gate
proc ungated_clock_nets {clock_port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $clock_port] getNet]
  set reached [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Mean latest clock arrival of the flops on ungated leaves and of those behind clock gates
proc register_arrivals {clock_port} {
  set ungated [dict create]
  foreach net [ungated_clock_nets $clock_port] {
    dict set ungated [$net getName] 1
  }
  set sums {0.0 0 0.0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set index [expr {[dict exists $ungated [[$iterm getNet] getName]] ? 0 : 2}]
    lset sums $index [expr {[lindex $sums $index] + $arrival}]
    lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + 1}]
  }
  lassign $sums ungated_sum ungated_count gated_sum gated_count
  if {!$ungated_count || !$gated_count} {
    error "register_arrivals: $ungated_count ungated and $gated_count gated flops"
  }
  return [list [expr {$ungated_sum / $ungated_count}] [expr {$gated_sum / $gated_count}]]
}

# The builder balances the ungated registers against the clock gates' tree with a chain of delay
# buffers ahead of the register tree, and estimates the gates' insertion high, so the ungated flops
# end up some 25 ps after the gated ones. Buffers come off the end of that chain while that brings
# the two means closer.
proc balance_register_tree {clock_port} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $clock_port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain [$next getName]
    set net [[$next findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
  }
  lassign [register_arrivals $clock_port] ungated gated
  puts [format "balance_register_tree: ungated flops %.1f ps, gated %.1f ps, %d delay buffers ahead of the register tree" \
    $ungated $gated [llength $chain]]
  while {[llength $chain]} {
    set name [lindex $chain end]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$ungated - $gated < $delay / 2} {
      break
    }
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
    set chain [lrange $chain 0 end-1]
    lassign [register_arrivals $clock_port] ungated gated
    puts [format "balance_register_tree: removed %s of %.1f ps, ungated flops %.1f ps, gated %.1f ps" $name $delay $ungated $gated]
  }
}

# Latest clock arrival at a pin, in ps, or an empty string where no clock reaches it
proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# Mean latest arrival at the clock pins of every flop, clock gates and macros left out
proc mean_flop_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "mean_flop_arrival: no flop has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# Every driven net of the ungated tree, with the arrival at its driver and the driver's place.
# The macros' own clock buffers are no taps: a buffer fed from its own output net forms a loop
# and leaves its macro unclocked.
proc clock_taps {clock_port} {
  set taps {}
  foreach net [ungated_clock_nets $clock_port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        set arrival [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$arrival ne ""} {
          lassign [$iterm getAvgXY] found x y
          lappend taps [list $net $arrival $x $y]
        }
      }
    }
  }
  return $taps
}

# The tap within reach whose arrival, plus the buffer and 0.2 ps/um of wire to it, comes nearest
# the target. Returns {net estimate distance_um}.
proc nearest_clock_tap {taps x y target buffer_ps reach_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach_um} {
      continue
    }
    set estimate [expr {$arrival + $buffer_ps + 0.2 * $distance}]
    if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $estimate $distance]
    }
  }
  return $best
}

# A buffer on the row spot nearest to the macro edge nearest to the pin, so that legalization moves it little
proc macro_clock_buffer {name cell iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "macro_clock_buffer: no cell $cell"
  }
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$box xMax] - $x}] [$box xMax] [expr {$y - $height / 2}]] \
    [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [$box yMax]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap buffer_x buffer_y

  # The spot goes to the nearest row before the tap is chosen, since a pin channel holds none.
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x [expr {min(max($buffer_x, [$row_box xMin]), [$row_box xMax] - $width)}]
    set distance [expr {abs($row_x - $buffer_x) + abs([$row_box yMin] - $buffer_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row_x [$row_box yMin]]
    }
  }
  lassign $nearest distance buffer_x buffer_y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Each detached macro gets a clock buffer of its own beside its clock pins, fed from the ungated
# tree net whose arrival plus the buffer comes nearest a target offset_ps ahead of the mean flop.
# Clocked early, a macro's inputs keep their hold slack without buffers and its read paths gain the
# same time. The buffer delay starts as a guess, is measured once all buffers are in, and the
# choice is made again with what was measured.
proc hang_macros_on_tree {offset_ps cell {reach_um 60} {buffer_ps 25} {max_error_ps 40}} {
  set block [ord::get_db_block]
  lassign $::detached_macro_clocks clock_port detached
  set macros [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    dict lappend macros $inst_name [[$block findInst $inst_name] findITerm $pin_name]
  }

  estimate_parasitics -placement
  set target [expr {[mean_flop_arrival] - $offset_ps}]
  set taps [clock_taps $clock_port]
  puts [format "hang_macros_on_tree: target %.1f ps, %d taps on the ungated tree" $target [llength $taps]]
  set buffers [dict create]
  dict for {inst_name iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best [nearest_clock_tap $taps $x $y $target $buffer_ps $reach_um]
    if {$best eq ""} {
      puts "hang_macros_on_tree: no tree net within $reach_um um of $inst_name, so any distance is taken"
      set best [nearest_clock_tap $taps $x $y $target $buffer_ps 1e9]
    }
    set buffer [macro_clock_buffer clkbuf_macro_[string map {/ _ . _ [ _ ] _ \\ {}} $inst_name] $cell [lindex $iterms 0]]
    [$buffer findITerm A] connect [lindex $best 0]
    foreach iterm $iterms {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    dict set buffers $inst_name [list $buffer $iterms]
  }

  # second choice with the measured buffer delay
  estimate_parasitics -placement
  set taps [clock_taps $clock_port]
  dict for {inst_name entry} $buffers {
    lassign $entry buffer iterms
    set measured [expr {[clock_arrival $inst_name/[[[lindex $iterms 0] getMTerm] getName]] - [clock_arrival [$buffer getName]/A]}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best [nearest_clock_tap $taps $x $y $target $measured $reach_um]
    if {$best ne "" && [lindex $best 0] ne [[$buffer findITerm A] getNet]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $best 0]
    }
  }

  # Where the estimate still misses, taps up to three times as far are tried one by one and
  # measured. Leaves near a far corner of the bank can all arrive too late for a macro there.
  estimate_parasitics -placement
  dict for {inst_name entry} $buffers {
    lassign $entry buffer iterms
    set pin_name [[[lindex $iterms 0] getMTerm] getName]
    set arrival [clock_arrival $inst_name/$pin_name]
    if {$arrival ne "" && abs($arrival - $target) <= $max_error_ps / 2} {
      continue
    }
    lassign [[lindex $iterms 0] getAvgXY] found x y
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    puts [format "hang_macros_on_tree: %s/%s at %s ps, pin at (%d %d), buffer at (%d %d); trying taps" \
      $inst_name $pin_name $arrival $x $y $buffer_x $buffer_y]
    set candidates {}
    foreach tap $taps {
      lassign $tap net tap_arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]
      if {$distance <= 3 * $reach_um} {
        lappend candidates [list $net [expr {abs($tap_arrival + $buffer_ps + 0.2 * $distance - $target)}]]
      }
    }
    set best_net [[$buffer findITerm A] getNet]
    set best_error [expr {$arrival eq "" ? 1e9 : abs($arrival - $target)}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 23] {
      set net [lindex $candidate 0]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $inst_name/$pin_name]
      if {$arrival ne "" && abs($arrival - $target) < $best_error} {
        set best_net $net
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    estimate_parasitics -placement
  }

  set missed {}
  dict for {inst_name entry} $buffers {
    lassign $entry buffer iterms
    set pin_name [[[lindex $iterms 0] getMTerm] getName]
    set arrival [clock_arrival $inst_name/$pin_name]
    if {$arrival eq ""} {
      lappend missed "$inst_name/$pin_name unclocked"
      continue
    }
    puts [format "hang_macros_on_tree: %s/%s from %s, %.1f ps against %.1f ps" $inst_name $pin_name \
      [[[$buffer findITerm A] getNet] getName] $arrival $target]
    if {abs($arrival - $target) > $max_error_ps} {
      lappend missed [format "%s/%s at %.1f ps" $inst_name $pin_name $arrival]
    }
  }
  if {[llength $missed]} {
    error "hang_macros_on_tree: more than $max_error_ps ps from the target of [format %.1f $target] ps: [join $missed {, }]"
  }
}
