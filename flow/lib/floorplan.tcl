# Floorplan queries shared by both levels

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
}

# Instances of one master, sorted by name with numbers in numeric order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Port names of a direction-free pattern list, for pin constraints
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Remove the sites of every row inside a box (um). Placement blockages do not stop the
# global placer here, so a region that must stay free of cells loses its rows instead.
proc cut_rows_in {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($left * $dbu)}]
  set y0 [expr {round($bottom * $dbu)}]
  set x1 [expr {round($right * $dbu)}]
  set y1 [expr {round($top * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end [expr {$origin_x + [$row getSiteCount] * $step}]
    set west_sites [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_start [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $step)) * $step}]
    set east_sites [expr {max(0, ($end - $east_start) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}
