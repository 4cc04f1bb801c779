# Bank pins that face the far band

# The north pins of the south row and the south pins of the north row belong to logic in the far
# band, so their nets cross the near bank row, where the top has only M7. Each such pin gets a
# repeater in its band at the pin's own x, and the net between them is dont_touch. The crossing
# then runs straight up or down on M7, and repair cannot pull it sideways to a repeater in a
# channel. A pin of the near row on the same net and at the same x shares the repeater.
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

proc crossing_buffer {cell name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_bank_crossings {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [channel_boxes] column] left south_foot right north_head
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set north_y [expr {round($north_head * $dbu) + $row_height}]
  set south_y [expr {round($south_foot * $dbu) - 2 * $row_height}]
  set count 0
  foreach entry [crossing_pins] {
    lassign $entry iterm band
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    # a few rows deep, so that legalization moves them little
    set depth [expr {($count % 8) * $row_height}]
    set y [expr {$band eq "north" ? $north_y + $depth : $south_y - $depth}]
    set bank [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set name [string map {[ _ ] _} cross_${bank}_$pin]
    set buffer [crossing_buffer $cell $name $x $y]
    set crossing [odb::dbNet_create $block ${name}_net]
    if {[$iterm isOutputSignal]} {
      # bank output: the bank drives the crossing, the repeater drives the old net
      $iterm disconnect
      $iterm connect $crossing
      [$buffer findITerm A] connect $crossing
      [$buffer findITerm Y] connect $net
    } else {
      # bank input: near-row pins of the same net at the same x join the crossing
      set loads [list $iterm]
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getInst] getMaster] eq [[$iterm getInst] getMaster]} {
          lassign [$other getAvgXY] found other_x other_y
          if {abs($other_x - $x) < 2} {
            lappend loads $other
          }
        }
      }
      foreach load $loads {
        $load disconnect
        $load connect $crossing
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $crossing
    }
    $crossing setDoNotTouch 1
    incr count
  }
  puts "crossings: $count bank pins buffered at the band edge"
  return $count
}
