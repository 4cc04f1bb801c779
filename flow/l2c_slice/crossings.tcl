# Bank pins that face the far band

# The north pins of the south row and the south pins of the north row belong to logic in the far
# band, so their nets cross the near bank row, where the top has only M7. Each such pin gets a
# repeater in its band at the x where its crossing runs (crossing_x_map), and the net between them
# is dont_touch. The crossing then runs straight up or down on M7, and repair cannot pull it
# sideways to a repeater in a channel. A pin of the near row on the same net and at the same x
# shares the repeater.
# A bank output that crosses gets a second repeater in the row channel beside its pin, so that the
# bank drives a stub of a few microns and the repeater the crossing. Driven by the bank itself, the
# 2,024 crossings of bank outputs in slice_route_19 reached their band repeaters with 0.33 to 0.78
# ns of slew at SS, against 0.32 ns (sign-off's electrical check). The channel repeaters stand at
# one of several rows from the edge that their bank's pins are on, those of the south row in the
# channel's lower half and those of the north row in its upper half, at the crossing's x.
# Whatever drives a crossing, the band repeater of a bank input or the channel repeater of a bank
# output, is a BUFx12f. A BUFx4 band repeater took cross_u_bank3_wdata_half's 65.5 fF to 577 ps
# of slew at SS (slice_route_27). On 250 um of M7 with a neighbour on both adjacent tracks, timed
# on the extraction rules' values, it gives 358 ps at the far end against 274 ps behind a BUFx12f.
# Repeaters stand at one of several heights in the band, the same for every repeater of one band
# net. With all of them in the band's first rows, the write and fill data, which reach both bank
# columns, ran their Steiner trunks and repair buffers along the bank edge, and the lowest 10 um
# of both bands overflowed (slice_route_15).
proc crossing_pins {} {
  set pins {}
  foreach bank [macros_of l2c_bank] {
    set row [expr {[lsearch {u_bank0 u_bank1} [$bank getName]] >= 0 ? "north" : "south"}]
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$row eq "south" && [regexp {^(cmd|wdata|ret|msg)_} $name]} {
        lappend pins [list $iterm north]
      } elseif {$row eq "north" && [regexp {^(fill|wb)_} $name]} {
        lappend pins [list $iterm south]
      }
    }
  }
  return $pins
}

# The far row's crossings leave the bank at its pins' pitch of about 0.1 um, and over the pin row
# they would take 70% of the M7 tracks that the straps leave. Global routing then sent a quarter of
# them sideways to free M7 over the macro columns, on M2 to M4 in the row channel and along the band
# edge (cross_u_bank2_ret_valid_net in slice_route_39: 216 um of M7 and 196 um of M2 to M4, 8.1 kohm
# against 3.5 kohm for the same net of u_bank3). So each bank's crossings go up at x spread by
# stretch about the middle of its crossing pins, within the bank, and the short jog to the pin lies
# beside the pin in the row channel.
proc crossing_x_map {pins stretch margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set spans [dict create]
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set bank [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    if {![dict exists $spans $bank]} {
      dict set spans $bank [list $x $x]
    }
    lassign [dict get $spans $bank] low high
    dict set spans $bank [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
  set map [dict create]
  dict for {bank span} $spans {
    lassign $span low high
    set box [[$block findInst $bank] getBBox]
    dict set map $bank [list [expr {($low + $high) / 2.0}] [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}]]
    puts [format "crossings: %s pins at x %.2f to %.2f um go up at %.2f to %.2f um" $bank [to_um $low] [to_um $high] \
      [to_um [expr {max([$box xMin] + $margin, ($low + $high) / 2.0 - $stretch * ($high - $low) / 2.0)}]] \
      [to_um [expr {min([$box xMax] - $margin, ($low + $high) / 2.0 + $stretch * ($high - $low) / 2.0)}]]]
  }
  return [list $map $stretch]
}

proc crossing_x {x_map iterm x} {
  lassign $x_map map stretch
  lassign [dict get $map [[$iterm getInst] getName]] middle left right
  return [expr {round(max($left, min($right, $middle + $stretch * ($x - $middle))))}]
}

proc crossing_buffer {cell name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A bank input whose source net also feeds logic of the top gets a buffer of its own beside the
# source, which drives the crossing repeaters of that net and nothing else. Hung on the source net
# itself, cross_u_bank3_wdata_half was the 70th load of a u_req_in address register, behind four
# BUFx24 load buffers that repair_design had put in for the net's other loads (slice_route_27).
proc crossing_feed {net feeds} {
  upvar 1 $feeds feed_of
  if {[dict exists $feed_of [$net getName]]} {
    return [dict get $feed_of [$net getName]]
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![string match cross_* [$inst getName]]} {
      incr logic
    }
  }
  set driver [$net getFirstOutput]
  if {!$logic || $driver eq "NULL"} {
    dict set feed_of [$net getName] $net
    return $net
  }
  lassign [$driver getAvgXY] found x y
  set name [string map {\[ _ \] _ / _ \\ {}} feed_[$net getName]]
  set feed [crossing_buffer BUFx4_ASAP7_75t_L $name $x $y]
  set feed_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  # global_connect skips a do-not-touch cell, and after the flag no pin of it can be connected
  [$feed findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$feed findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  # repair_timing takes out buffers that it sees no use for, and this one would go first
  $feed setDoNotTouch 1
  dict set feed_of [$net getName] $feed_net
  return $feed_net
}

proc buffer_bank_crossings {cell driver_cell levels depth_um channel_levels stretch output_levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  lassign [dict get [channel_boxes] row] row_left row_bottom row_right row_top
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set north_y [expr {round($north_head * $dbu) + $row_height}]
  set south_y [expr {round($south_foot * $dbu) - 2 * $row_height}]
  set step [expr {max(1, int($depth_um * $dbu / $levels / $row_height)) * $row_height}]
  set channel_rows [expr {int(round(($row_top - $row_bottom) * $dbu) / $row_height)}]
  if {2 * $channel_levels + 2 > $channel_rows} {
    error "crossings: $channel_levels rows a side do not fit the row channel's $channel_rows rows"
  }
  set level_of [dict create]
  set channel_index [dict create north 0 south 0]
  set feed_of [dict create]
  set count 0
  set channel_count 0
  set output_index 0
  set pins [crossing_pins]
  set x_map [crossing_x_map $pins $stretch 2.0]
  foreach entry $pins {
    lassign $entry iterm band
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x y
    set x [crossing_x $x_map $iterm $pin_x]
    # A bank output's band repeater only drives logic of the band, so it stands in the band's first
    # rows, which keeps the crossing as short as the bank row allows.
    if {[$iterm isOutputSignal]} {
      set depth [expr {($output_index % $output_levels) * $row_height}]
      incr output_index
    } else {
      if {![dict exists $level_of [$net getName]]} {
        dict set level_of [$net getName] [expr {[dict size $level_of] % $levels}]
      }
      set depth [expr {[dict get $level_of [$net getName]] * $step}]
    }
    set y [expr {$band eq "north" ? $north_y + $depth : $south_y - $depth}]
    set bank [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set name [string map {[ _ ] _} cross_${bank}_$pin]
    set crossing [odb::dbNet_create $block ${name}_net]
    if {[$iterm isOutputSignal]} {
      set buffer [crossing_buffer $cell $name $x $y]
      # bank output: the bank drives a stub to the channel repeater, which drives the crossing,
      # and the band repeater drives the old net
      set index [dict get $channel_index $band]
      dict incr channel_index $band
      set row [expr {$index % $channel_levels}]
      if {$band eq "north"} {
        set channel_y [expr {round($row_bottom * $dbu) + $row * $row_height}]
      } else {
        set channel_y [expr {round($row_top * $dbu) - ($row + 1) * $row_height}]
      }
      set driver [crossing_buffer $driver_cell [string map {[ _ ] _} chan_${bank}_$pin] $x $channel_y]
      set stub [odb::dbNet_create $block ${name}_stub]
      $iterm disconnect
      $iterm connect $stub
      [$driver findITerm A] connect $stub
      [$driver findITerm Y] connect $crossing
      [$buffer findITerm A] connect $crossing
      [$buffer findITerm Y] connect $net
      $stub setDoNotTouch 1
      incr channel_count
    } else {
      # bank input: the band repeater drives the crossing, and near-row pins of the same net at the
      # same x join it
      set buffer [crossing_buffer $driver_cell $name $x $y]
      set loads [list $iterm]
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getInst] getMaster] eq [[$iterm getInst] getMaster]} {
          lassign [$other getAvgXY] found other_x other_y
          if {abs($other_x - $pin_x) < 2} {
            lappend loads $other
          }
        }
      }
      foreach load $loads {
        $load disconnect
        $load connect $crossing
      }
      [$buffer findITerm A] connect [crossing_feed $net feed_of]
      [$buffer findITerm Y] connect $crossing
    }
    $crossing setDoNotTouch 1
    incr count
  }
  puts [format "crossings: %d bank pins buffered at %d heights up to %.2f um into their band" $count $levels \
    [to_um [expr {($levels - 1) * $step}]]]
  puts "crossings: $channel_count bank outputs driven from the row channel, in $channel_levels rows a side"
  set feeds 0
  dict for {name source} $feed_of {
    if {[$source getName] ne $name} {
      incr feeds
    }
  }
  puts "crossings: $feeds source nets that also feed the top's logic drive their crossings through a buffer of their own"
  return $count
}

# The timing-driven pass of global placement buffers the nets of the bank pins as they were then,
# from one bank column to the other along the bank edge, and those buffers stay in the band. With
# the crossing repeaters and the stripes those nets change, and their old buffers held the write
# data's trunks in the band's lowest rows (slice_route_16). They go before the repeaters are put
# in, and repair_design buffers the nets again.
proc remove_bank_net_buffers {} {
  set names [dict create]
  set seen [dict create]
  foreach bank [macros_of l2c_bank] {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach other [$current getITerms] {
          set inst [$other getInst]
          if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $names [$inst getName]] || \
            ![string match place* [lindex [split [$inst getName] /] end]]} {
            continue
          }
          dict set names [$inst getName] 1
          foreach pin [$inst getITerms] {
            set next [$pin getNet]
            if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen [$next getName]]} {
              dict set seen [$next getName] 1
              lappend queue $next
            }
          }
        }
      }
    }
  }
  # An empty list would strip every buffer in the block.
  if {[dict size $names] == 0} {
    return 0
  }
  rsz::remove_buffers_cmd [lmap name [dict keys $names] {sta::find_instance $name}]
  puts "crossings: [dict size $names] placement buffers removed from the nets of bank pins"
  return [dict size $names]
}
