# Clock leaves whose flops spread too far

# Sinks of a net as {iterm x y}, in database units
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a group of sinks across its longer side until every part spans at most limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# Location of a buffer centred on a group of sinks
proc part_centre {sinks master} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks] - [$master getWidth] / 2}] [expr {$y / [llength $sinks]}]]
}

# The tree builder leaves a few leaf clusters of flops (and its dummy loads) over 150 um apart, whose clock pins then
# see slews of 100 to 125 ps at TT against sign-off's 60 ps. Such a leaf is cut into parts that
# span at most span_um each, and every part but the first gets a copy of the leaf buffer.
proc split_long_clock_leaves {span_um} {
  set block [ord::get_db_block]
  set limit [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [clock_sinks $net]
    set flops 0
    set others 0
    foreach sink $sinks {
      set inst [[lindex $sink 0] getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    if {!$others && $flops > 1 && [sink_span $sinks] > $limit} {
      lappend long $net
    }
  }
  set count 0
  foreach net $long {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set parts [split_sinks [clock_sinks $net] $limit]

    # Every part after the first gets a copy of the leaf buffer at its centre, on the leaf buffer's
    # own input net, so the flops keep the same number of levels above them. The leaf buffer itself
    # moves to the centre of the first part. Left where it stood, it drove that part over up to
    # 70 um of wire, and its flops saw 95 to 109 ps of slew at TT (bank_route_15 sign-off).
    $driver setLocation {*}[part_centre [lindex $parts 0] $master]
    foreach part [lrange $parts 1 end] {
      set name [$driver getName]_part$count
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation {*}[part_centre $part $master]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr count
    }
    puts "split_long_clock_leaves: [$net getName] in [llength $parts] parts"
  }
  puts "split_long_clock_leaves: [llength $long] leaves over $span_um um, $count buffers copied"
}
