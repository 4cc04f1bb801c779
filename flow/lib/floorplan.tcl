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

# Rows inside a box (um) are taken out for one step and kept on the block as a property,
# so that a later step can put them back as they were. A row that crosses the box edge is
# an error, since only whole rows can be restored.
proc park_rows_in {key left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($left * $dbu)}]
  set y0 [expr {round($bottom * $dbu)}]
  set x1 [expr {round($right * $dbu)}]
  set y1 [expr {round($top * $dbu)}]
  set parked [parked_rows $key]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      error "park_rows_in: [$row getName] crosses the edge of the box"
    }
    lassign [$row getOrigin] x y
    lappend parked [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
    incr count
  }
  set property [odb::dbStringProperty_find $block $key]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block $key $parked
  } else {
    $property setValue $parked
  }
  return $count
}

proc parked_rows {key} {
  set property [odb::dbStringProperty_find [ord::get_db_block] $key]
  if {$property eq "NULL"} {
    return {}
  }
  return [$property getValue]
}

proc restore_rows {key} {
  set block [ord::get_db_block]
  set parked [parked_rows $key]
  foreach entry $parked {
    lassign $entry name site_name x y orient count spacing
    set site NULL
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $site_name]
      if {$site ne "NULL"} {
        break
      }
    }
    if {$site eq "NULL"} {
      error "restore_rows: no site $site_name for $name"
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
  set property [odb::dbStringProperty_find $block $key]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  return [llength $parked]
}
