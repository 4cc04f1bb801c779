# Channels between the four banks of a slice, as boxes in um

# The row channel crosses the whole core, and the column channel and the side bands run from
# the south row's foot to the north row's head. Rows of the row channel cross the others, so
# the row channel comes first.
proc channel_boxes {} {
  set boxes {}
  foreach bank [macros_of l2c_bank] {
    set box [$bank getBBox]
    lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  if {[llength $boxes] != 4} {
    error "channel_boxes: expected 4 banks, found [llength $boxes]"
  }
  lassign $boxes north_west north_east south_west south_east
  lassign [core_box] left bottom right top
  set channels [dict create \
    row [list $left [lindex $south_west 3] $right [lindex $north_west 1]] \
    column [list [lindex $north_west 2] [lindex $south_west 1] [lindex $north_east 0] [lindex $north_west 3]]]

  # Side bands, where the outline is wider than the banks, are routing space like the channels
  if {[lindex $north_west 0] - $left > 0.5} {
    dict set channels west [list $left [lindex $south_west 1] [lindex $north_west 0] [lindex $north_west 3]]
  }
  if {$right - [lindex $north_east 2] > 0.5} {
    dict set channels east [list [lindex $north_east 2] [lindex $south_east 1] $right [lindex $north_east 3]]
  }
  return $channels
}

# The channel whose box holds the centre of an instance, or an empty string
proc channel_of {inst boxes} {
  set box [$inst getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {channel area} $boxes {
    lassign $area left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $channel
    }
  }
  return ""
}

# Buffers, whether repeaters or clock buffers, and taps are the only cells a channel may hold
proc channel_cell {master_name} {
  return [regexp {^(BUF|HB|TAPCELL)} $master_name]
}

# Every logic cell outside its unit's band, whether over a channel, over a bank or in the other
# band, moves into its unit's band, to the middle of the pins that it connects to there, and the
# legalizer takes it from there. Left over a bank, it would be legalized into the nearest channel.
# Put at the band's edge, 1,000 cells of the writeback queue filled the rows next to the bank pins.
# The fill and writeback units live in the south band and the rest in the north band.
# Places of the pins on an instance's signal nets that lie in the given band; nets of more than
# 50 pins, such as the reset, are left out
proc band_pins_of {inst south south_foot north_head} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {($south && [to_um $y] <= $south_foot) || (!$south && [to_um $y] >= $north_head)} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc evict_logic_between_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  set north_edge [expr {round(($north_head + 5.0) * $dbu)}]
  set south_edge [expr {round(($south_foot - 5.0) * $dbu)}]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [channel_cell [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set unit [lindex [split [$inst getName] /] 0]
    set south [expr {$unit in {u_wb_out u_fill_in}}]
    if {($south && $y <= $south_foot) || (!$south && $y >= $north_head)} {
      continue
    }
    lassign [$inst getLocation] x y
    set points [band_pins_of $inst $south $south_foot $north_head]
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    }
    if {$south} {
      set y [expr {[llength $points] ? min($y, $south_edge - [$master getHeight]) : $south_edge - [$master getHeight]}]
    } else {
      set y [expr {[llength $points] ? max($y, $north_edge) : $north_edge}]
    }
    $inst setLocation $x $y
    dict incr moved $unit
  }
  set count 0
  dict for {unit cells} $moved {
    puts "channels: $cells cells of $unit moved to their band"
    incr count $cells
  }
  return $count
}

# Buffers that the timing-driven pass of global placement left between the bands were sized
# for the logic's old places, so the nets of logic moved back to a band would detour through
# a channel. They are taken out, and repair_design buffers those nets again from the band.
proc remove_buffers_between_bands {} {
  set block [ord::get_db_block]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![regexp {^BUF} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $south_foot && $y < $north_head} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no names strips every buffer in the block, so an empty list stops here.
  # The instances are looked up one by one, since remove_buffers matches its arguments as patterns
  # and finds no name with an escaped bracket.
  if {[llength $names] == 0} {
    return 0
  }
  rsz::remove_buffers_cmd [lmap name $names {sta::find_instance $name}]
  puts "channels: [llength $names] buffers removed from between the bands"
  return [llength $names]
}

# Repair after global placement puts some repeaters between the bands, over a bank or a channel,
# or in the band that its logic has since left. Each goes to the band that holds most of the pins
# on its nets, looked up along chains of repeaters, at the same x and before legalization, so that
# it lands at that band's edge instead of filling a channel, where its nets would have to detour.
proc move_buffers_to_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  set north_edge [expr {round(($north_head + 1.0) * $dbu)}]
  set south_edge [expr {round(($south_foot - 1.0) * $dbu)}]
  set between [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # The crossings' drivers beside the bank outputs belong in the row channel.
    if {[$master isBlock] || [$inst isFixed] || ![regexp {^(BUF|HB)} [$master getName]] ||
        [string match chan_* [$inst getName]]} {
      continue
    }
    dict set between [$inst getName] $inst
  }
  set moved 0
  dict for {name inst} $between {
    set votes 0
    set north_pins {}
    set south_pins {}
    set seen [dict create $name 1]
    set queue [list $inst]
    while {[llength $queue] && [dict size $seen] < 50} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {[dict exists $seen $other_name]} {
            continue
          }
          dict set seen $other_name 1
          if {[dict exists $between $other_name]} {
            lappend queue $other_inst
            continue
          }
          lassign [$other getAvgXY] found x y
          if {[to_um $y] >= $north_head - 1.0} {
            incr votes
            lappend north_pins [list $x $y]
          } elseif {[to_um $y] <= $south_foot + 1.0} {
            incr votes -1
            lappend south_pins [list $x $y]
          }
        }
        foreach bterm [$net getBTerms] {
          incr votes [expr {[to_um [[$bterm getBBox] yMin]] > $north_head ? 1 : -1}]
        }
      }
    }
    set box [$inst getBBox]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($votes >= 0 && $y >= $north_head) || ($votes < 0 && $y <= $south_foot)} {
      continue
    }
    # At the middle of its pins in the band, or at the band's edge if it has none there. Put at the
    # edge, the 4,400 buffers of a placement filled the rows next to the bank pins, and their
    # horizontal wiring overflowed there.
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set pins [expr {$votes >= 0 ? $north_pins : $south_pins}]
    if {[llength $pins]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    }
    if {$votes >= 0} {
      $inst setLocation $x [expr {max($y, $north_edge)}]
    } else {
      $inst setLocation $x [expr {min($y, $south_edge - $height)}]
    }
    incr moved
  }
  puts "channels: $moved buffers moved to their band"
  return $moved
}
