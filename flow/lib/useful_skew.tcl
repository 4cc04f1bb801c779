# Useful skew where sizing stops. A flop that still misses setup gets delay buffers on its own
# clock pin, as long as its paths out keep the margin and its clock stays no later than the
# bank's latest flop, so the tree's spread does not grow. Registers in skipped (a dict by name)
# are left alone. In bank_route_17 sizing stopped at -19.9 ps on u_comp/c2_fit, whose paths out
# had over 300 ps to spare. Hold must be repaired after.
proc delay_late_captures {cell margin_ps step_ps most {skipped {}}} {
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set flops 0
  set buffers 0
  # The paths are read out before any buffer goes in, since an edit of the netlist leaves them stale.
  # Names are the database's, with their brackets escaped, for findInst and get_pins alike.
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count $most -endpoint_path_count 1 \
                  -slack_max [expr {$margin_ps - 0.01}] -sort_by_slack] {
    set flop [get_cells -of_objects [get_property $path endpoint]]
    if {[string match SDFH* [get_property $flop ref_name]]} {
      lappend names [[sta::sta_to_db_inst $flop] getName]
    }
  }
  foreach name $names {
    if {[dict exists $skipped $name]} {
      continue
    }
    set added 0
    while {$added < 3} {
      set end [get_pins $name/D]
      set clock [get_pins $name/CLK]
      set out [get_pins $name/QN]
      if {[get_property $end slack_max] >= $margin_ps
          || [get_property $out slack_max] < $step_ps + $margin_ps
          || [get_property $clock arrival_max_rise] + $step_ps > $latest} {
        break
      }
      set box [[$block findInst $name] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] \
        -location [list [expr {double($x) / $per_micron}] [expr {double($y) / $per_micron}]] \
        -buffer_name useful_skew -net_name useful_skew
      [[[$block findInst $name] findITerm CLK] getNet] setSigType CLOCK
      incr added
    }
    if {$added} {
      incr flops
      incr buffers $added
      puts [format "eco: %s clocked later through %d buffers, setup slack %.1f ps" $name $added \
        [get_property [get_pins $name/D] slack_max]]
    }
  }
  puts "eco: useful skew on $flops flops, $buffers buffers"
}
