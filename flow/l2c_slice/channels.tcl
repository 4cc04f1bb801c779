# Channels between the four banks of a slice, as boxes in um

# The row channel crosses the whole core, and the column channel runs from the south row's
# foot to the north row's head. Rows of the row channel cross the column channel, so the
# row channel comes first.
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
  return [dict create \
    row [list $left [lindex $south_west 3] $right [lindex $north_west 1]] \
    column [list [lindex $north_west 2] [lindex $south_west 1] [lindex $north_east 0] [lindex $north_west 3]]]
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

# Every logic cell between the bands, whether over a channel or over a bank, moves into its
# unit's band at the same x, a little inside the band's edge, and the legalizer takes it from
# there. Left over a bank, it would be legalized into the nearest channel. The fill and
# writeback units live in the south band and the rest in the north band.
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
    if {$y <= $south_foot || $y >= $north_head} {
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    lassign [$inst getLocation] x y
    if {$unit in {u_wb_out u_fill_in}} {
      set y [expr {$south_edge - [$master getHeight]}]
    } else {
      set y $north_edge
    }
    $inst setLocation $x $y
    dict incr moved $unit
  }
  set count 0
  dict for {unit cells} $moved {
    puts "channels: $cells cells of $unit moved from between the bands"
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
  # remove_buffers with no names strips every buffer in the block, so an empty list stops here
  if {[llength $names] == 0} {
    return 0
  }
  remove_buffers {*}$names
  puts "channels: [llength $names] buffers removed from between the bands"
  return [llength $names]
}
