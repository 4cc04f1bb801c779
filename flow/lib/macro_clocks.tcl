# Macro clock pins kept off the tree builder and hung on the register tree after it.
# Left on the root net, the builder gives the macros a tree of their own, which reaches them
# well before the registers and turns into hold repair on every macro input.

proc detach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  set ::detached_macro_clocks [list $clock_port $detached]
  puts "detach_macro_clocks: [llength $detached] macro clock pins off [$net getName]"
}

# Nets reached from the clock port through buffers and inverters only, so not behind a clock gate
proc ungated_clock_nets {clock_port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $clock_port] getNet]
  set reached [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Each detached pin joins the ungated leaf net that clocks flops and passes nearest to it, so the
# pin adds a short branch to a leaf wire rather than a long one from the leaf buffer
proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  lassign $::detached_macro_clocks clock_port detached
  set leaves {}
  foreach net [ungated_clock_nets $clock_port] {
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
    if {$driver ne "" && [llength $points]} {
      lappend leaves [list $net [concat [list [lrange [$driver getLocation] 0 1]] $points]]
    }
  }
  if {![llength $leaves]} {
    error "attach_macro_clocks: the tree from $clock_port has no ungated leaf net"
  }
  foreach entry $detached {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net points
      foreach point $points {
        lassign $point leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
    lassign $best net distance
    $iterm connect $net
    puts [format "attach_macro_clocks: %s/%s on %s, %.1f um from its nearest pin" $inst_name $pin_name [$net getName] \
      [ord::dbu_to_microns $distance]]
  }
}

# Mean latest clock arrival of the flops on ungated leaves and of those behind clock gates
proc register_arrivals {clock_port} {
  set ungated [dict create]
  foreach net [ungated_clock_nets $clock_port] {
    dict set ungated [$net getName] 1
  }
  set sums {0.0 0 0.0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set index [expr {[dict exists $ungated [[$iterm getNet] getName]] ? 0 : 2}]
    lset sums $index [expr {[lindex $sums $index] + $arrival}]
    lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + 1}]
  }
  lassign $sums ungated_sum ungated_count gated_sum gated_count
  if {!$ungated_count || !$gated_count} {
    error "register_arrivals: $ungated_count ungated and $gated_count gated flops"
  }
  return [list [expr {$ungated_sum / $ungated_count}] [expr {$gated_sum / $gated_count}]]
}

# The builder balances the ungated registers against the clock gates' tree with a chain of delay
# buffers ahead of the register tree, and estimates the gates' insertion high, so the ungated flops
# end up some 25 ps after the gated ones. Buffers come off the end of that chain while that brings
# the two means closer.
proc balance_register_tree {clock_port} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $clock_port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain [$next getName]
    set net [[$next findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
  }
  lassign [register_arrivals $clock_port] ungated gated
  puts [format "balance_register_tree: ungated flops %.1f ps, gated %.1f ps, %d delay buffers ahead of the register tree" \
    $ungated $gated [llength $chain]]
  while {[llength $chain]} {
    set name [lindex $chain end]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$ungated - $gated < $delay / 2} {
      break
    }
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
    set chain [lrange $chain 0 end-1]
    lassign [register_arrivals $clock_port] ungated gated
    puts [format "balance_register_tree: removed %s of %.1f ps, ungated flops %.1f ps, gated %.1f ps" $name $delay $ungated $gated]
  }
}
