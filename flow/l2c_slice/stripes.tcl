# Bit slices of the wide datapaths in stripes across their band

# Each bit of the response merge and of the writeback data takes data from both bank columns.
# Left where global placement put them, the merge lanes and the writeback logic held the west
# column's wires to the lowest 30 um of both bands, which overflowed beside the column channel
# (slice_route_15). Each slice of 32 bits gets a stripe of its own across the band instead, at the
# x that global placement gave it. The fill registers share the south band's stripes by bit.

# Combinational cells of a unit in the fan-in of a pin, up to registers, other units and nets of
# more than a few loads, such as a select line shared by all bits
proc fan_in_cells {iterm unit seen_name} {
  upvar 1 $seen_name seen
  set cells {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [$current getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 5} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [dict exists $seen [$inst getName]]} {
      continue
    }
    if {[lindex [split [$inst getName] /] 0] ne $unit || [$master isSequential]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  return $cells
}

# Slices as lists of instances: the merge by its lanes, the writeback and fill registers by bit
# in groups of 32, each register with its own fan-in
proc datapath_slices {band} {
  set block [ord::get_db_block]
  set slices [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$band eq "north"} {
      if {[regexp {^u_rsp_merge/g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        dict lappend slices $lane $inst
        dict set seen $name 1
      }
      continue
    }
    set pattern {^u_(wb_out/wb_data|fill_in/port_data|fill_in/bank_fill_data)\\?\[(\d+)\\?\]}
    if {![regexp $pattern $name -> register bit]} {
      continue
    }
    set slice [expr {$bit / 32}]
    dict lappend slices $slice $inst
    dict set seen $name 1
  }
  if {$band eq "south"} {
    dict for {slice insts} $slices {
      foreach inst $insts {
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
          dict lappend slices $slice {*}[fan_in_cells $data [lindex [split [$inst getName] /] 0] seen]
        }
      }
    }
  }
  return $slices
}

# Each slice's cells keep their x and are spread over the height of their stripe. The stripes
# leave the rows next to the bank edge to the buffers of the bank pins.
proc spread_datapath_slices {band clearance_um margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  lassign [core_box] core_left core_bottom core_right core_top
  if {$band eq "north"} {
    set low [expr {$north_head + $clearance_um}]
    set high [expr {$core_top - $margin_um}]
  } else {
    set low [expr {$core_bottom + $margin_um}]
    set high [expr {$south_foot - $clearance_um}]
  }
  set slices [datapath_slices $band]
  set count [dict size $slices]
  if {$count == 0} {
    error "spread_datapath_slices: no slices in the $band band"
  }
  set height [expr {($high - $low) / $count}]
  set index 0
  set moved 0
  foreach slice [lsort -integer [dict keys $slices]] {
    set bottom [expr {$low + $index * $height}]
    set insts [dict get $slices $slice]
    set count_in_slice [llength $insts]
    set position 0
    # cells in the order of their old height, spread evenly over the stripe
    set ordered [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      lassign [$inst getLocation] x y
      set cell_height [to_um [[$inst getMaster] getHeight]]
      set new_y [expr {$bottom + ($height - $cell_height) * ($position + 0.5) / $count_in_slice}]
      $inst setLocation $x [expr {round($new_y * $dbu)}]
      incr position
      incr moved
    }
    incr index
  }
  puts [format "stripes: %d cells of %d slices spread over the %s band, y %.1f to %.1f um, %.2f um each" \
    $moved $count $band $low $high $height]
  return $moved
}
