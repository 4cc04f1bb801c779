# Checks of a placed level, each returning the number of faults it printed

# Every check of check_setup: unclocked registers, ports without delays, unconstrained endpoints, loops
proc check_endpoints {} {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set text [sta::redirect_string_end]
  set faults 0
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "constraints: $line"
      incr faults
    }
  }
  if {!$clean && !$faults} {
    puts "constraints: check_setup failed without a message"
    incr faults
  }
  return $faults
}

# Macros are fixed, inside the core, on the manufacturing grid, and overlap no other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macros: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macros: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macros: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name xl yl xh yh
      if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
        puts "macros: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] checked"
  return $faults
}

# Every supply pin is on its net, and each supply net is one connected grid. Options go to
# check_power_grid (-floorplanning leaves out cells that are not yet placed in detail).
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
        puts "supplies: [$net getName]: $message"
        incr faults
      }
    }
  }
  return $faults
}
