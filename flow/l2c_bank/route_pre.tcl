# l2c_bank before global routing
source $::env(L2C_ROOT)/flow/lib/clock_leaves.tcl
source $::env(L2C_ROOT)/flow/l2c_bank/strips.tcl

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

# Pins under a macro column reach the logic over the macro on M5 and M6 only. The write-back
# outputs under the middle columns overflowed M6 there, so fill and write-back pins are kept to
# the two logic strips, as the pin plan now places them.
lassign [bank_strips] west_strip east_strip
spread_south_pins fill_* {*}$west_strip
spread_south_pins wb_* {*}$east_strip
split_long_clock_leaves 80
detailed_placement
check_placement -verbose

# The tree builder gives the root net of every tree a double-spacing rule, and so the 512 byte
# clock gates of the merge each get one. Global routing then counted about 200 tracks of use in
# single gcells along those nets, which no later iteration removed (74,000 of the 91,000 tracks over
# after five iterations), so every clock net is routed on the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "clock nets taken off their non-default rule: $ruled"

# The floorplan stores the routing layers in the database, so a database placed before the clock
# layers changed still holds its clock nets to M5 and M6.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the two middle macro columns M6 is the only horizontal layer, and with the platform's
# adjustment of 0.25 and the supply straps it keeps 6 tracks a gcell. Every gcell still over after
# ten iterations lay there (x 80 to 120 um), so M6 is derated less. It carries no pins to reach.
set_global_routing_layer_adjustment M6 0.10
