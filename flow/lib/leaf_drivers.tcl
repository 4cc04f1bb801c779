# Leaf drivers of a clock tree: every clock gate and every ungated leaf buffer sits among its own
# flops and drives them with no buffer beneath it. The tree builder then sees the leaf drivers as
# its sinks and reaches all of them at the same depth.

proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Loads split in two along the longer side of their box, until each part has at most size loads
# and spans at most span_dbu along either side
proc split_loads {iterms size {span_dbu 0}} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  lassign [load_span $iterms] width height
  if {[llength $iterms] <= $size && ($span_dbu == 0 || max($width, $height) <= $span_dbu)} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span_dbu] \
    [split_loads [lrange $sorted $half end] $size $span_dbu]]
}

# Loads split by the group that groups gives their instance, as a list of lists. Loads whose
# instance has no group stay together.
proc group_loads {iterms groups} {
  if {![llength $iterms]} {
    return [list {}]
  }
  set parts [dict create]
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    dict lappend parts [expr {[dict exists $groups $name] ? [dict get $groups $name] : ""}] $iterm
  }
  return [dict values $parts]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaf cell for a number of loads: the first of sizes {loads cell ...} whose load count covers it
proc leaf_cell {sizes count} {
  foreach {most cell} $sizes {
    if {$count <= $most} {
      return $cell
    }
  }
  return [lindex $sizes end]
}

proc place_at_centre {inst iterms} {
  lassign [centre_of $iterms] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# A gate over more than size flops, or spread over more than span_um, is cloned, each clone with
# the same enable and test enable and one group of the flops. Flops of different groups in groups
# (instance name to group) never share a clone. Every gate and clone is sized for its group and
# placed at its centre. Returns the number of clones.
proc clone_clock_gates {size span_um sizes {groups {}}} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach inst $gates {
    set parts {}
    foreach group [group_loads [input_loads [[$inst findITerm GCLK] getNet]] $groups] {
      lappend parts {*}[split_loads $group $size $span]
    }
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name [$inst getName]_clone$index
      set clone [odb::dbInst_create $block [[ord::get_db] findMaster [leaf_cell $sizes [llength $part]]] $name]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set gated [odb::dbNet_create $block ${name}_gclk]
      $gated setSigType CLOCK
      [$clone findITerm GCLK] connect $gated
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $gated
      }
      place_at_centre $clone $part
      incr clones
    }
    $inst swapMaster [[ord::get_db] findMaster [leaf_cell $sizes [llength [lindex $parts 0]]]]
    place_at_centre $inst [lindex $parts 0]
  }
  puts "clone_clock_gates: [llength $gates] gates, $clones clones"
  return $clones
}

# The flops on the clock port's own net get leaf buffers, each over at most size flops within
# span_um and of one group in groups, placed at the group's centre and fed from the port's net.
proc build_ungated_leaves {clock_port size span_um sizes {groups {}}} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock_port] getNet]
  set flops {}
  foreach iterm [input_loads $root] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    }
  }
  set index 0
  set parts {}
  foreach group [group_loads $flops $groups] {
    lappend parts {*}[split_loads $group $size $span]
  }
  foreach part $parts {
    set name clkleaf_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [leaf_cell $sizes [llength $part]]] $name]
    [$buffer findITerm A] connect $root
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $leaf
    }
    place_at_centre $buffer $part
    incr index
  }
  puts "build_ungated_leaves: [llength $flops] ungated flops on $index leaf buffers"
  return $index
}
