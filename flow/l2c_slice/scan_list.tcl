# Scan chain list of the slice

# Chain list for the shift simulation, traced through the netlist as it stands, so that buffers
# and inverters added by repair are counted. Each line gives the chain (its port number), the
# position, the flop or bank pin, and the inversion parity of the value held there against the bit
# that entered the chain: 1 where it is inverted. SDFH has only QN, so parity alternates along a
# chain. Behind a bank, parity counts from the bank's scan_out pin, since its own chain is listed
# by the bank.
proc write_scan_chains {file_name port_count} {
  set block [ord::get_db_block]
  set lines {}
  set flop_count 0
  for {set port 0} {$port < $port_count} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set parity 0
    set order 0
    set seen [dict create]
    while {1} {
      lassign [next_scan_stop $net $parity] stop parity
      if {$stop eq "" || [dict exists $seen $stop]} {
        error "write_scan_chains: chain $port breaks after position $order"
      }
      dict set seen $stop 1
      if {[string match "scan_out*" $stop]} {
        if {$stop ne "scan_out\[$port\]"} {
          error "write_scan_chains: chain $port ends at $stop"
        }
        lappend lines [list $port $order $stop $parity]
        break
      }
      lassign $stop inst pin
      set name [$inst getName]
      if {$pin eq "SI"} {
        lappend lines [list $port $order $name $parity]
        set net [[$inst findITerm QN] getNet]
        set parity [expr {1 - $parity}]
        incr flop_count
      } else {
        # bank scan_in[k] continues from the bank's scan_out[k]
        lappend lines [list $port $order $name/$pin $parity]
        regsub {scan_in} $pin scan_out out_pin
        set net [[$inst findITerm $out_pin] getNet]
        set parity 0
      }
      incr order
      if {$net eq "NULL"} {
        error "write_scan_chains: chain $port has no net after $name"
      }
    }
  }
  set file [open $file_name w]
  puts $file [format "%-6s %-6s %-60s %s" chain order instance parity]
  foreach line $lines {
    puts $file [format "%-6d %-6d %-60s %d" {*}$line]
  }
  close $file
  puts "scan: $port_count chains, $flop_count top flops listed in $file_name"
}

# The next scan stop from a net: an SI pin, a bank's scan_in pin or a scan_out port, reached through
# buffers and inverters. Returns {stop parity}; the stop is {inst pin} or a port name, or empty.
proc next_scan_stop {net parity} {
  set stops {}
  set queue [list [list $net $parity]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend stops [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list [list $inst SI] $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
        lappend stops [list [list $inst $pin] $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          set inverted [string match INV* $master]
          lappend queue [list [$output getNet] [expr {$parity ^ $inverted}]]
        }
      }
    }
  }
  if {[llength $stops] != 1} {
    return [list "" $parity]
  }
  return [lindex $stops 0]
}
