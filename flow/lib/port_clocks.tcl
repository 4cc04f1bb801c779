# Port registers held near the mean clock arrival, from which the port budgets count

# Registers that an input reaches, or that reach an output, through logic alone, as a dict of
# instances by name
proc port_registers {skipped_ports} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni $skipped_ports && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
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
        set forward [expr {$direction eq "INPUT"}]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $registers
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# A buffer placed on the cell that owns iterm, between iterm and its net. The next
# detailed_placement moves it to a legal site.
proc clock_delay_buffer {name cell iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_delay_buffer: no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  return $buffer
}

# Mean latest arrival of the port registers on each clock leaf, as {driver {sum count}}
proc port_leaf_arrivals {registers} {
  set leaves [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival eq ""} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [expr {[dict exists $leaves $driver] ? [dict get $leaves $driver] : {0.0 0}}] sum count
    dict set leaves $driver [list [expr {$sum + $arrival}] [expr {$count + 1}]]
  }
  return $leaves
}

# The tree builder leaves whole branches apart from the mean. In bank_route_15 the write data and
# fill registers behind their clock gates came 47 to 52 ps early at SS, and a flag register on a
# far ungated leaf 54 ps late, against sign-off's 47 ps for port registers. Every leaf whose port
# registers come more than window_ps early on average gets a buffer ahead of its driver, round by
# round, and a window over half the buffer's delay keeps a leaf from overshooting. An ungated leaf
# whose port registers come more than window_ps late moves its buffer's input to the tree net
# within reach_um that arrives nearest to making up the difference.
proc balance_port_registers {clock_port skipped_ports window_ps cell {reach_um 60} {rounds 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [dict values [port_registers [concat $clock_port $skipped_ports]]]
  estimate_parasitics -placement
  puts [format "balance_port_registers: %d port registers, mean flop %.1f ps" [llength $registers] [mean_flop_arrival]]

  # early leaves
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_flop_arrival]
    set early {}
    dict for {driver entry} [port_leaf_arrivals $registers] {
      lassign $entry sum count
      if {$mean - $sum / $count > $window_ps} {
        lappend early $driver
      }
    }
    if {![llength $early]} {
      break
    }
    foreach driver $early {
      set input [clock_input $driver]
      if {$input ne ""} {
        clock_delay_buffer clkdelay_port_$added $cell $input
        incr added
      }
    }
    estimate_parasitics -placement
    puts "balance_port_registers: round $round, [llength $early] early leaves delayed"
  }
  detailed_placement
  estimate_parasitics -placement

  # late leaves on the ungated tree
  set mean [mean_flop_arrival]
  set ungated [dict create]
  foreach net [ungated_clock_nets $clock_port] {
    dict set ungated $net 1
  }
  set taps [clock_taps $clock_port]
  set moved 0
  dict for {driver entry} [port_leaf_arrivals $registers] {
    lassign $entry sum count
    set late [expr {$sum / $count - $mean}]
    set input [clock_input $driver]
    if {$late <= $window_ps || $input eq "" || ![dict exists $ungated [$input getNet]]} {
      continue
    }
    set parent [$input getNet]
    set parent_arrival [clock_arrival [$driver getName]/[[$input getMTerm] getName]]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_error $late
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$net eq $parent || $distance > $reach_um || $arrival >= $parent_arrival} {
        continue
      }
      # A leaf's own net is no tap. In bank_route_24, 21 late leaves went onto the net of one
      # BUFx2 leaf among its flops, which then drove them at 301 ps of slew.
      if {[string match clkleaf_* [$net getName]]} {
        continue
      }
      set error [expr {abs($arrival + 0.2 * $distance - ($parent_arrival - $late))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement

  set mean [mean_flop_arrival]
  set outside 0
  foreach inst $registers {
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival ne "" && abs($arrival - $mean) > $window_ps} {
      incr outside
    }
  }
  puts [format "balance_port_registers: %d buffers added, %d late leaves moved, mean flop %.1f ps, %d port registers more than %s ps away" \
    $added $moved $mean $outside $window_ps]
}
