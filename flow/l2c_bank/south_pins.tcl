# l2c_bank south pins
# South pins that matched the pattern are spread evenly over an x range (um) of the south edge,
# on M5 tracks and in their present order.
proc spread_south_pins {pattern x_min x_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x >= $x_min * $dbu && $x <= $x_max * $dbu} {
      lappend tracks $x
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] > [[$block getDieArea] yMin]} {
      continue
    }
    lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box getDY]]
  }
  set count [llength $pins]
  if {$count > [llength $tracks] / 2} {
    error "spread_south_pins: $count pins for [llength $tracks] tracks"
  }
  set moved 0
  set index 0
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin name x width height
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    if {$track != $x} {
      incr moved
    }
    place_pin -pin_name $name -layer M5 -location [list [expr {double($track) / $dbu}] 0] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    incr index
  }
  puts "spread_south_pins: $pattern, $moved of $count pins moved into $x_min to $x_max um"
}
