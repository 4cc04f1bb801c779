# l2c_slice before global routing
# Signals use M2 to M7 and clocks M5 to M7. M8 and M9 hold only the supply mesh, and over the
# banks, which block M1 to M6, the top has M7 alone.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25

# M6 carries no pins in the bands, only the straps and the vias to M7, so it is derated less, as in
# the bank.
set_global_routing_layer_adjustment M6 0.10

# Bank pins come one every 0.096 um, so the far row's crossings fill M7 over the near row at 52
# per 5 um, against 69 tracks between the straps.
set_global_routing_layer_adjustment M7 0.10

# The global router blocks the whole area of a macro on every layer that its obstructions touch,
# and the layer above as well, half of it or all of it when that is the top routing layer. The
# bank's obstructions reach M6, which would leave the top nothing over the banks. For global
# routing the banks take a copy of their views without the M6 obstruction, under a name of its own
# and with the same timing, and region adjustments take M6 away over them instead.
# detail_route.tcl puts the bank's own view back.
proc bank_view_file {variable suffix} {
  foreach file $::env($variable) {
    if {[string match *$suffix $file]} {
      return $file
    }
  }
  error "route: no $suffix in $variable"
}

proc renamed_copy {source target pattern} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {\ml2c_bank\M} $text l2c_bank_route text
  regsub {^library \((\w+)\)} $text {library (\1_route)} text
  if {$pattern ne ""} {
    regsub $pattern $text {\1} text
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  return $target
}

read_lef [renamed_copy [bank_view_file ADDITIONAL_LEFS l2c_bank.lef] $::env(RESULTS_DIR)/l2c_bank_route.lef \
  {(\n\s+OBS\n(?:.*?\n)*?)\s+LAYER M6 ;\n(?:\s+RECT[^\n]*\n)+}]
read_liberty -corner slow [renamed_copy [bank_view_file SLOW_LIB_FILES l2c_bank_slow.lib] \
  $::env(RESULTS_DIR)/l2c_bank_route_slow.lib ""]
read_liberty -corner fast [renamed_copy [bank_view_file FAST_LIB_FILES l2c_bank_fast.lib] \
  $::env(RESULTS_DIR)/l2c_bank_route_fast.lib ""]
set route_view [[ord::get_db] findMaster l2c_bank_route]
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
set vertical_channels [channel_boxes]
foreach bank [macros_of l2c_bank] {
  set box [$bank getBBox]
  set_global_routing_region_adjustment [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] \
    [to_um [$box yMax]]] -layer M6 -adjustment 1.0
  $bank swapMaster $route_view
}

# Long vertical wires between the bands belong on M7, at 12.5 ohm/um. In slice_route_19, 47 of the
# 4,767 wires over 100 um ran on M3 (36 ohm/um) and 27 on M5 (19 ohm/um): in the side bands, in
# the column channel, and in the strips along the banks' east and west edges that their views leave
# free below M7 (x 0 to 0.853 um and 201.744 to 203.904 um of the bank). A span segment of 212 um
# on M3 there took 326 ps at SS on the extraction and a crossing 8.4 kohm. The strips, out to the
# edges of the global-routing cells that they touch since the router derates only the cells that
# lie wholly inside a region, are taken away on M1 to M5. The side bands and the column channel hold
# only taps, decaps and the clock's chains over the height of the bank rows: there M3 is taken
# away and M5 keeps half of its tracks. With the strips alone and M3 at 10% (slice_route_21), 48
# such wires still ran on M3, all in cells that straddle a bank edge.
proc view_obstruction_x {master layer_name} {
  set left {}
  set right {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne $layer_name} {
      continue
    }
    lappend left [$obs xMin]
    lappend right [$obs xMax]
  }
  if {![llength $left]} {
    error "route: [$master getName] has no $layer_name obstruction"
  }
  return [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}
# Every region below is snapped to the router's cells, 0.57 um from the origin, and regions on a
# layer never meet: where a channel meets the strips beside it, one region covers both. Where the
# strips, then widened by a cell into the channels, met the channels' own M3 and M5 adjustments,
# the capacity left in the shared cells went below zero and wrapped to 65,531 tracks (GRT-0114 over
# 1,000 times in slice_route_24), and the clock trunk and 53 signal nets took M5 in the column
# channel for it. Snapped regions that only touch still left the cell at the upper edge of the
# lower one open, so each region reaches a cell further up, over the bank beyond.
set ::cell_um 0.57
proc cell_down {value} {
  return [expr {floor($value / $::cell_um + 1e-6) * $::cell_um}]
}
proc cell_up {value} {
  return [expr {ceil($value / $::cell_um - 1e-6) * $::cell_um}]
}
proc close_region {left bottom right top layers adjustment} {
  foreach layer $layers {
    set_global_routing_region_adjustment [list [cell_down $left] $bottom [expr {[cell_up $right] + $::cell_um}] $top] \
      -layer $layer -adjustment $adjustment
  }
}

# strips as {left right bottom top}, in um
lassign [view_obstruction_x $route_view M3] obs_left obs_right
set strip_boxes {}
foreach bank [macros_of l2c_bank_route] {
  set box [$bank getBBox]
  set x0 [$box xMin]
  foreach strip [list [list $x0 [expr {$x0 + $obs_left}]] [list [expr {$x0 + $obs_right}] [$box xMax]]] {
    lassign $strip left right
    if {$right - $left >= 10} {
      lappend strip_boxes [list [to_um $left] [to_um $right] [to_um [$box yMin]] [to_um [$box yMax]]]
    }
  }
}

# The trunk's vertical runs belong on M7 (Clock plan), but with clocks on M5 to M7 the router took
# M5 for them, and with M5 closed only along the trunk's line it stepped a cell aside onto M5. M5
# is therefore closed in the whole column channel (39 signal nets there took 2.6 mm of M5 in a
# trial, against 0.2 mm of M7) and in a strip 6 um wide along the trunk in each band, which leaves
# M7 the only vertical clock layer on its way. The arms, each ending on a repeater beside its bank
# pin, then have M6 alone.
proc centre_x {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "route: no $name on the block"
  }
  set box [$inst getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set trunk_x [centre_x clktrunk_split]
set upper_x [centre_x clktrunk_port]
set end_x [centre_x clktrunk_end]
lassign [core_box] core_left core_bottom core_right core_top
lassign [dict get $vertical_channels column] column_left south_foot column_right north_head
close_region [expr {$upper_x - 3.0}] [cell_up [expr {$north_head + $::cell_um}]] [expr {$upper_x + 3.0}] \
  [cell_down $core_top] M5 1.0
close_region [expr {$end_x - 3.0}] [cell_up $core_bottom] [expr {$end_x + 3.0}] \
  [cell_down [expr {$south_foot - $::cell_um}]] M5 1.0

# Each vertical channel with the strips beside it: M3 closed, M5 closed in the column channel and
# halved in the side bands, where the strips keep M5 closed in regions of their own.
set lanes 0
set joined {}
dict for {name area} $vertical_channels {
  if {$name eq "row"} {
    continue
  }
  lassign $area left bottom right top
  set outer_left $left
  set outer_right $right
  foreach strip $strip_boxes {
    lassign $strip strip_left strip_right
    if {abs($strip_right - $left) < 0.01} {
      set outer_left $strip_left
      lappend joined $strip
    } elseif {abs($strip_left - $right) < 0.01} {
      set outer_right $strip_right
      lappend joined $strip
    }
  }
  # The router also left the cell at a region's west edge open. In slice_route_26, 12 span
  # segments took some 212 um of M3 each, and 5 as much of M5, in the cell at x = 233.70 um
  # where the column channel's region began. The region therefore starts a cell further west
  # as well, over the bank beside it, which has no capacity there below M7 to lose.
  set outer_left [expr {$outer_left - $::cell_um}]
  close_region $outer_left $bottom $outer_right $top M3 1.0
  if {$name eq "column"} {
    close_region $outer_left $bottom $outer_right $top M5 1.0
  } else {
    close_region [expr {$left + 2 * $::cell_um}] $bottom [expr {$right - 2 * $::cell_um}] $top M5 0.5
  }
  incr lanes
}
set strips 0
foreach strip $strip_boxes {
  lassign $strip left right bottom top
  set layers {M1 M2 M4}
  if {!$lanes || [lsearch -exact $joined $strip] < 0} {
    lappend layers M3 M5
  } elseif {abs($left - $column_right) >= 0.01 && abs($right - $column_left) >= 0.01} {
    lappend layers M5
  }
  close_region $left $bottom $right $top $layers 1.0
  incr strips
}
puts [format "route: %d bank edge strips closed below M6, M3 closed and M5 halved in %d vertical channels, M5 closed along the clock trunk at x = %.3f um" \
  $strips $lanes $trunk_x]

# ORFS passes GLOBAL_ROUTE_ARGS to the first global route only. Every later call sets the router's
# congestion switch again, so with -allow_congestion in those arguments the incremental routes after
# repair would still stop on overflow (GRT-0116) before the stage writes its database. They take the
# switch as well.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands l2c_global_route] eq ""} {
  rename global_route l2c_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list l2c_global_route {*}$args]
  }
}
