# Repeaters for nets that span a bank row

# A net between the bands has no row to put a repeater on over the banks, and the channel rows
# are parked while repair runs, so such a net stayed one wire of 400 um or more (the reset into
# the south band took 580 ps on it). Each gets a chain of repeaters at one x: at the edge of the
# driver's band, in the row channel, and at the edge of the far band. The segments over the banks
# are dont_touch and run straight on M7. Bank scan pins count as band pins here: those of the
# north row sit on the north band's edge and those of the south row in the row channel.

# Levels from south to north: south band, row channel, north band; -1 for anything between
proc span_level {y levels} {
  lassign $levels south_foot row_bottom row_top north_head
  if {$y <= $south_foot + 0.5} {
    return 0
  }
  if {$y >= $row_bottom - 0.5 && $y <= $row_top + 0.5} {
    return 1
  }
  if {$y >= $north_head - 0.5} {
    return 2
  }
  return -1
}

proc span_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm [$iterm isOutputSignal] $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [expr {[$bterm getIoType] eq "INPUT"}]
    lappend pins [list $bterm $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $pins
}

proc span_pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getMTerm] getName]
}

# Stretches of x over the bank columns, in dbu, where the bank's view blocks every layer below M7,
# each narrowed by margin_um at both ends
proc bank_columns {margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set columns {}
  foreach bank [macros_of l2c_bank] {
    set left {}
    set right {}
    foreach obs [[$bank getMaster] getObstructions] {
      if {[[$obs getTechLayer] getName] in {M3 M5}} {
        lappend left [$obs xMin]
        lappend right [$obs xMax]
      }
    }
    if {![llength $left]} {
      error "spans: [[$bank getMaster] getName] has no M3 or M5 obstruction"
    }
    set x0 [[$bank getBBox] xMin]
    set column [list [expr {$x0 + [tcl::mathfunc::max {*}$left] + $margin}] \
      [expr {$x0 + [tcl::mathfunc::min {*}$right] - $margin}]]
    if {$column ni $columns} {
      lappend columns $column
    }
  }
  return $columns
}

# x moved onto the nearest bank column, where it is not on one already
proc over_bank_column {x columns} {
  set best ""
  foreach column $columns {
    lassign $column left right
    set moved [expr {max($left, min($right, $x))}]
    if {$best eq "" || abs($moved - $x) < abs($best - $x)} {
      set best $moved
    }
  }
  return $best
}

proc buffer_long_nets {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set channels [channel_boxes]
  lassign [dict get $channels column] column_left south_foot column_right north_head
  lassign [dict get $channels row] row_left row_bottom row_right row_top
  set levels [list $south_foot $row_bottom $row_top $north_head]
  set stop_y [list [expr {round($south_foot * $dbu) - 2 * $row_height}] \
    [expr {round(($row_bottom + $row_top) / 2 * $dbu)}] [expr {round($north_head * $dbu) + $row_height}]]

  set columns [bank_columns 2.0]

  set nets {}
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set pins [span_pins $net]
    if {[lsearch -regexp [lmap pin $pins {span_pin_name [lindex $pin 0]}] {^(CLK|clk|rclk|wclk|GCLK)$}] >= 0} {
      continue
    }
    set drivers [lsearch -all -inline -index 1 $pins 1]
    if {[llength $drivers] != 1} {
      continue
    }
    set far 0
    set between 0
    set driver_level [span_level [to_um [lindex $drivers 0 3]] $levels]
    foreach pin $pins {
      set level [span_level [to_um [lindex $pin 3]] $levels]
      if {$level < 0} {
        set between 1
      } elseif {$level != $driver_level} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {$between || $driver_level < 0} {
      if {$skipped < 10} {
        puts "spans: [$net getName] has pins between the rows: [lmap pin $pins {format {%s %.0f %.0f} [span_pin_name [lindex $pin 0]] [to_um [lindex $pin 2]] [to_um [lindex $pin 3]]}]"
      }
      incr skipped
      continue
    }
    lappend nets [list $net $pins $driver_level]
  }

  set count 0
  set repeaters 0
  foreach entry $nets {
    lassign $entry net pins driver_level
    set driver [lsearch -inline -index 1 $pins 1]
    set loads_at [dict create]
    set far_x {}
    foreach pin $pins {
      if {[lindex $pin 1]} {
        continue
      }
      set level [span_level [to_um [lindex $pin 3]] $levels]
      dict lappend loads_at $level [lindex $pin 0]
      if {$level != $driver_level} {
        lappend far_x [lindex $pin 2]
      }
    }
    # levels from the driver's to the farthest load's, one repeater at each
    set far_levels [lsearch -all -inline -not [dict keys $loads_at] $driver_level]
    if {[tcl::mathfunc::min {*}$far_levels] < $driver_level && [tcl::mathfunc::max {*}$far_levels] > $driver_level} {
      incr skipped
      continue
    }
    set step [expr {[lindex $far_levels 0] > $driver_level ? 1 : -1}]
    set last [expr {$step > 0 ? [tcl::mathfunc::max {*}$far_levels] : [tcl::mathfunc::min {*}$far_levels]}]
    set x [expr {([lindex $driver 2] + [tcl::mathop::+ {*}$far_x] / [llength $far_x]) / 2}]
    # The chain stands over a bank column, where the bank's view leaves both routers M7 alone.
    # In the column channel and the bank edge strips only the global router is kept off M3 and
    # M5 (route.tcl). The wbq_space chains stood there beside the clock trunk, and two of their
    # segments took 221 and 341 ps at SS on the extraction of slice_route_25, the delay of M3.
    set x [over_bank_column $x $columns]

    set name [string map {\[ _ \] _ / _ \\ {}} span_[$net getName]]
    set input_net $net
    set segments {}
    set port_nets {}
    for {set level $driver_level} {1} {incr level $step} {
      set buffer [odb::dbInst_create $block $master ${name}_$level]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [lindex $stop_y $level]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input_net
      set output_net [odb::dbNet_create $block ${name}_${level}_net]
      [$buffer findITerm Y] connect $output_net
      incr repeaters
      if {$level != $driver_level && [dict exists $loads_at $level]} {
        foreach load [dict get $loads_at $level] {
          $load disconnect
          $load connect $output_net
          if {[string match *dbBTerm* $load]} {
            lappend port_nets $output_net
          }
        }
      }
      # the segments over the banks stay as placed; the far band's net is left to repair
      if {$level == $last} {
        break
      }
      lappend segments $output_net
      set input_net $output_net
    }
    foreach segment $segments {
      $segment setDoNotTouch 1
    }
    # The netlist writer takes a net named like a port for the port itself. A port moved to the
    # last segment therefore gives that segment its name, or the bank's scan_out and the last
    # repeater both drove the slice's scan_out port, through a loop of repeaters (slice_route_19).
    foreach port_net $port_nets {
      set port_name [[lindex [$port_net getBTerms] 0] getName]
      $net rename ${name}_source
      $port_net rename $port_name
    }
    incr count
  }
  puts "spans: $count nets across a bank row buffered with $repeaters repeaters, $skipped left with pins between the rows"
  return $count
}

# Repeaters of a chain whose far end lost its loads, as when the clock tree step orders the scan
# chains again, are taken out from the far end back.
proc remove_idle_spans {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match span_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      # its segments are dont_touch, which would stop the disconnection
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "spans: $removed idle repeaters removed"
  return $removed
}
