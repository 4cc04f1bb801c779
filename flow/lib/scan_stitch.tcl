# Scan chains stitched by placement, and traced back from any later database

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain's flops from the edge of the scan pins (north or south) across the west half of its
# strip and back along the east half. Inside each half the flops go in bands of band_um,
# alternating east and west, which keeps every hop short and brings both ends of the chain
# back to the pins.
proc scan_strip_order {flops band_um {edge north}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set placed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {($side eq "west") == ($edge eq "north")} {
      set band_keys [lreverse $band_keys]
    }
    set eastward 1
    foreach key $band_keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

proc scan_net_of {iterm_or_bterm name} {
  set block [ord::get_db_block]
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# The port's buffer from buffer_ports, or a new one at the port. Everything else on the
# port's net is taken off it.
proc scan_port_buffer_of {net bterm pin name cell} {
  set block [ord::get_db_block]
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$buffer eq "" && [regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      set buffer $inst
    } else {
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {$buffer ne ""} {
    return $buffer
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan_port_buffer_of: no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $pin] connect $net
  return $buffer
}

# Stitch the scan flops into as many chains as there are input ports, in strips of equal flop
# count from west to east. Chain i runs from input_ports[i] to output_ports[i], each through a
# port buffer. The RTL ties the outputs low, so their tie cells are removed once they drive nothing.
proc stitch_scan_chains {input_ports output_ports buffer_cell {band_um 2.7} {edge north}} {
  set block [ord::get_db_block]
  set count [llength $input_ports]
  if {$count != [llength $output_ports] || $count == 0} {
    error "stitch_scan_chains: [llength $input_ports] inputs and [llength $output_ports] outputs"
  }
  set placed {}
  foreach inst [scan_flops] {
    lappend placed [list $inst [lindex [scan_center $inst] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  if {$total < $count} {
    error "stitch_scan_chains: $total scan flops for $count chains"
  }

  set ties {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip {}
    foreach entry [lrange $placed $first $last] {
      lappend strip [lindex $entry 0]
    }
    set order [scan_strip_order $strip $band_um $edge]

    # scan input port, through its buffer, to the first flop
    set input_name [lindex $input_ports $chain]
    set input [$block findBTerm $input_name]
    if {$input eq "NULL"} {
      error "stitch_scan_chains: no port $input_name"
    }
    set buffer [scan_port_buffer_of [scan_net_of $input scan_chain${chain}_in] $input A \
      scan_chain${chain}_in_buffer $buffer_cell]
    set previous [scan_net_of [$buffer findITerm Y] scan_chain${chain}_head]
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }

    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_net_of [$inst findITerm QN] [$inst getName]_qn]
    }

    # last flop, through a buffer, to the scan output port
    set output_name [lindex $output_ports $chain]
    set output [$block findBTerm $output_name]
    if {$output eq "NULL"} {
      error "stitch_scan_chains: no port $output_name"
    }
    set buffer [scan_port_buffer_of [scan_net_of $output scan_chain${chain}_out] $output Y \
      scan_chain${chain}_out_buffer $buffer_cell]
    set tie_net [[$buffer findITerm A] getNet]
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $previous
    puts "stitch_scan_chains: chain $chain $input_name -> $output_name, [llength $order] flops"
  }

  # tie cells that only held the outputs low
  foreach tie [lsort -unique $ties] {
    set used 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        } else {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

# Walk back from a pin's net through buffers and inverters to the scan flop or port that
# drives it. Returns {kind name inversions}, kind being flop, port or other.
proc scan_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list other "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] [expr {$inversions + 1}]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list other "[$inst getName] ($master)" $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list other "open input" $inversions]
}

# Trace every chain from its output port back to its input port. Every scan flop must be on
# exactly one chain. The list gives each flop's position from the input and the parity of the
# inversions between the input port and its SI pin, so the flop holds the input's value when
# the parity is 0. SDFH has only QN, so each flop adds one inversion for the next.
proc check_scan_chains {input_ports output_ports list_file} {
  set block [ord::get_db_block]
  set faults {}
  set seen [dict create]
  set rows {}
  set chain -1
  foreach input_name $input_ports output_name $output_ports {
    incr chain
    set output [$block findBTerm $output_name]
    if {$output eq "NULL"} {
      lappend faults "no port $output_name"
      continue
    }
    lassign [scan_driver [$output getNet]] kind name inversions
    set flops {}
    set steps [list $inversions]
    while {$kind eq "flop"} {
      if {[dict exists $seen $name]} {
        lappend faults "$name is reached twice, again from chain $chain"
        break
      }
      dict set seen $name $chain
      set flops [linsert $flops 0 $name]
      lassign [scan_driver [[[$block findInst $name] findITerm SI] getNet]] kind name inversions
      set steps [linsert $steps 0 $inversions]
    }
    if {$kind ne "port" || $name ne $input_name} {
      lappend faults "chain $chain from $output_name starts at $kind $name, not at $input_name"
      continue
    }
    # each step counts the inversions from a scan input back to its source, the source flop's own included
    set parity 0
    lappend rows [list $chain 0 $input_name 0]
    set position 0
    foreach flop $flops step [lrange $steps 0 end-1] {
      set parity [expr {($parity + $step) % 2}]
      lappend rows [list $chain [incr position] $flop $parity]
    }
    set parity [expr {($parity + [lindex $steps end]) % 2}]
    lappend rows [list $chain [incr position] $output_name $parity]
  }

  set total 0
  set missing 0
  foreach inst [scan_flops] {
    incr total
    if {![dict exists $seen [$inst getName]]} {
      if {[incr missing] <= 10} {
        lappend faults "[$inst getName] is on no chain"
      }
    }
  }
  if {$missing > 10} {
    lappend faults "[expr {$missing - 10}] more flops on no chain"
  }

  foreach fault [lrange $faults 0 19] {
    puts "scan chains: $fault"
  }
  if {[llength $faults]} {
    error "scan chains: [llength $faults] faults, [dict size $seen] of $total flops on chains"
  }

  set file [open $list_file w]
  puts $file "# chain position instance parity (inversions mod 2 from the scan input to the SI pin or output port)"
  foreach row $rows {
    puts $file [join $row " "]
  }
  close $file
  set lengths [dict create]
  dict for {flop chain} $seen {
    dict incr lengths $chain
  }
  puts "scan chains: $total flops on [dict size $lengths] chains of [join [lsort -integer [dict values $lengths]] {, }]"
}

# The flops of one chain in order from its input port, each found from the output port back
proc scan_chain_flops {output_name} {
  set block [ord::get_db_block]
  lassign [scan_driver [[$block findBTerm $output_name] getNet]] kind name inversions
  set flops {}
  set seen [dict create]
  while {$kind eq "flop" && ![dict exists $seen $name]} {
    dict set seen $name 1
    set flops [linsert $flops 0 $name]
    lassign [scan_driver [[[$block findInst $name] findITerm SI] getNet]] kind name inversions
  }
  return $flops
}

# Manhattan length of the hops along an order of flops, in database units
proc scan_order_length {names} {
  set block [ord::get_db_block]
  set length 0
  set previous ""
  foreach name $names {
    set here [scan_center [$block findInst $name]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $length
}

# Once the clock tree is built, each chain is put in a new order that keeps the flops of one
# clock leaf net together. Between two leaves, on-chip variation on the branches that they do not
# share costs the SI pin its hold slack; inside a leaf nothing is lost. The chain is cut into
# windows of placed flops, and inside each window the leaves are taken in the order of their
# flops' mean position, each next flop being the nearest one left. Over whole chains the leaf
# order made the hops nearly five times longer; windows of 128 keep them about twice as long
# as the placed order.
proc restitch_scan_by_clock {output_ports {window 128}} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set length_before 0
  set length_after 0
  foreach output_name $output_ports {
    set flops [scan_chain_flops $output_name]
    set leaf_of [dict create]
    set previous_leaf ""
    foreach name $flops {
      set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
      dict set leaf_of $name $leaf
      if {$leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
    }

    set new_flops {}
    set here [scan_center [$block findInst [lindex $flops 0]]]
    for {set first 0} {$first < [llength $flops]} {incr first $window} {
      set leaves [dict create]
      set position 0
      foreach name [lrange $flops $first [expr {$first + $window - 1}]] {
        dict lappend leaves [dict get $leaf_of $name] [list $name $position]
        incr position
      }
      set order {}
      dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
          set sum [expr {$sum + [lindex $member 1]}]
        }
        lappend order [list [expr {double($sum) / [llength $members]}] $members]
      }

      # inside a leaf, each next flop is the nearest one left, starting from the last flop placed
      foreach entry [lsort -real -index 0 $order] {
        set left {}
        foreach member [lindex $entry 1] {
          set name [lindex $member 0]
          lappend left [list $name {*}[scan_center [$block findInst $name]]]
        }
        while {[llength $left]} {
          set best 0
          set best_distance ""
          set index 0
          foreach candidate $left {
            set distance [expr {abs([lindex $candidate 1] - [lindex $here 0]) + abs([lindex $candidate 2] - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
            incr index
          }
          set chosen [lindex $left $best]
          lappend new_flops [lindex $chosen 0]
          set here [lrange $chosen 1 2]
          set left [lreplace $left $best $best]
        }
      }
    }
    set previous_leaf ""
    foreach name $new_flops {
      if {[dict get $leaf_of $name] ne $previous_leaf} {
        incr hops_after
      }
      set previous_leaf [dict get $leaf_of $name]
    }
    set length_before [expr {$length_before + [scan_order_length $flops]}]
    set length_after [expr {$length_after + [scan_order_length $new_flops]}]

    # Rewire from the head: the first SI keeps the net from the input buffer, every later SI
    # takes the QN net of the flop before it, and the output buffer takes the last QN.
    set head [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
    set output_buffer_input ""
    set last_net [[[$block findInst [lindex $flops end]] findITerm QN] getNet]
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal] && [string match scan_chain*_out_buffer [[$iterm getInst] getName]]} {
        set output_buffer_input $iterm
      }
    }
    if {$output_buffer_input eq ""} {
      error "restitch_scan_by_clock: no output buffer after [lindex $flops end]"
    }
    set previous $head
    foreach name $new_flops {
      set scan_input [[$block findInst $name] findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    $output_buffer_input disconnect
    $output_buffer_input connect $previous
  }
  puts "restitch_scan_by_clock: clock leaf changes along the chains from $hops_before to $hops_after"
  set dbu [$block getDbUnitsPerMicron]
  puts [format "restitch_scan_by_clock: hops from flop to flop %.1f mm before, %.1f mm after" \
    [expr {$length_before / $dbu / 1000.0}] [expr {$length_after / $dbu / 1000.0}]]
}

# The repair's hold pass stalls on SI pins, so they get buffers of their own: as many in front of
# each SI pin as its hold slack needs at the worst corner, estimated per buffer and checked again.
proc repair_scan_hold {buffer_cell margin_ps buffer_ps {rounds 3}} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set fixes {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $margin_ps]] {
      set pin [$path_end pin]
      if {[lindex [split [get_full_name $pin] /] end] eq "SI"} {
        lappend fixes [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
      }
    }
    puts "repair_scan_hold: round $round, [llength $fixes] SI pins below $margin_ps ps"
    if {![llength $fixes]} {
      break
    }
    foreach fix $fixes {
      lassign $fix pin slack
      set count [expr {max(1, int(ceil(($margin_ps - $slack) / $buffer_ps)))}]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name hold_scan
        incr inserted
      }
    }
    estimate_parasitics -placement
  }
  puts "repair_scan_hold: $inserted buffers"
}
