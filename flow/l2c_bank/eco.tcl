# l2c_bank: timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(L2C_ROOT)/flow/lib/useful_skew.tcl
source $::env(L2C_ROOT)/flow/lib/port_clocks.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]

# RVT cells, which the design leaves out, give the ECO a slower flavour than LVT. Their Liberty
# comes with the ECO's flow variant (config.mk), their LEF here.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(L2C_RVT_LEF)
}
set_propagated_clock [all_clocks]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A swap ECO changes threshold flavours only, which keep each cell's footprint and pins, so the
# routes stand as they are. A route ECO also sizes, buffers and adds hold cells, and its
# detailed_route routes the whole bank again from pass 0 on this OpenROAD (the same time and
# memory per pass as the first route, bank_route_17).
set route_eco [expr {$::env(L2C_ECO_MODE) eq "route"}]
if {$route_eco} {
  remove_fillers
}

# The global router is started ahead of any edit, in both kinds: without it, the first change
# to a net, a threshold swap too, crashed in GlobalRouter::addDirtyNet. In this session a swap
# destroys the wires of its cell's nets, whether the incremental route is ended before or after
# (1,943 nets open in the sign-off of run 17's first swap ECO), so a swap ECO only chooses its
# swaps here, and eco_swap.tcl makes them on the routed database in a bare session.
global_route -start_incremental

# Parasitics come from the final report's extraction. extract_parasitics in this session would
# annotate nothing for timing, and it rewrites every net's wire, after which detailed_route
# breaks nets that were never touched (DRT-0206). Nets that the repair changes are estimated
# from placement.
# replace_cell drops the parasitics of its cell's nets, which then time as bare pins (a hold
# path through a swapped AOI21x1 read 11 ps too fast), so the swaps below annotate again after
# each batch. The wires of a swapped cell are the same, so the extraction still holds for them.
proc annotate_parasitics {} {
  estimate_parasitics -placement
  set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
annotate_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Shift mode gives the ports no hold budget, against 20 ps in functional mode, and the routed
# bank missed hold there by up to 19 ps at FF (510 endpoints in its sign-off run). The session
# takes the shift budget as a second minimum on every input, so one hold repair serves both modes.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]

# Slew over 320 ps on 46 pins behind placement buffers of u_decomp in bank_route_15
if {$route_eco} {
  repair_design_helper
  report_worst_slack -max -digits 1
}

# Setup is repaired by threshold swaps and sizing only. Buffer removal and rebuffering read the
# global routes, which a routed database holds only in part (RSZ-0074).
# With vt_swap alone, the pass still sized 50 cells up in its last phase (an INVx3 to INVx4),
# so a swap ECO also skips that phase and keeps each cell's footprint.
if {$route_eco} {
  repair_timing_helper -setup -sequence vt_swap,sizeup -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -max_iterations $::env(L2C_ECO_SETUP_ITERATIONS) -repair_tns 0
} else {
  repair_timing_helper -setup -sequence vt_swap -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -skip_last_gasp -match_cell_footprint \
    -max_iterations $::env(L2C_ECO_SETUP_ITERATIONS) -repair_tns 0
}
report_worst_slack -max -digits 1

# Hold without new cells: along each path that misses hold, cells move to a slower flavour
# (SLVT to LVT, LVT to RVT) while their own setup slack keeps the margin.
proc slower_flavour {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc slow_hold_paths {margin_ps setup_room_ps most} {
  set block [ord::get_db_block]
  set setup_before [worst_slack -max]
  set made {}
  for {set round 0} {$round < 3} {incr round} {
    # On each path under the margin, the cell with the most setup room moves one step slower.
    # Paths are read out first, since a swap makes the timer's paths stale.
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count $most -endpoint_path_count 1 \
                    -slack_max [expr {$margin_ps - 0.01}] -sort_by_slack] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend paths $names
    }
    set ends [llength $paths]

    set chosen [dict create]
    foreach names $paths {
      set best ""
      set best_room $setup_room_ps
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $chosen $name] || [[$inst getMaster] getType] ne "CORE"
            || [llength [lsearch -all -exact [lmap iterm [$inst getITerms] {
                 expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getSigType] : ""}}] CLOCK]]} {
          continue
        }
        set cell [get_cells $name]
        set slower [slower_flavour [get_property $cell ref_name]]
        if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
          continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set room [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
        if {$room >= $best_room} {
          set best $name
          set best_room $room
          set best_master $slower
        }
      }
      if {$best ne ""} {
        dict set chosen $best $best_master
      }
    }
    puts "eco: hold round $round, $ends endpoints under the margin, [dict size $chosen] cells to a slower flavour"
    if {![dict size $chosen]} {
      break
    }
    dict for {name master} $chosen {
      set cell [get_cells $name]
      lappend made [list $name [get_property $cell ref_name]]
      replace_cell $cell $master
    }
    annotate_parasitics
  }

  # The swaps go back together if setup came out worse, below zero, than before them.
  set setup_after [worst_slack -max]
  if {[llength $made] && $setup_after < 0 && $setup_after < $setup_before - 0.5} {
    foreach swap [lreverse $made] {
      replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
    }
    annotate_parasitics
    puts [format "eco: hold swaps taken back, setup %.1f ps against %.1f ps before them" $setup_after $setup_before]
    return
  }
  puts "eco: [llength $made] cells to a slower flavour for hold"
}

# Late captures by flavour. Where a register still misses setup and its clock comes from a buffer
# of its own, that buffer moves to a slower flavour, one step at a time. A step stands only if the
# register's setup slack improves, its paths out keep the margin and its D pin keeps the hold
# margin. Registers in skipped (a dict by database name) keep their clocks.
proc slower_capture_clocks {margin_ps hold_margin_ps most skipped} {
  set flops {}
  foreach path [find_timing_paths -path_delay max -group_path_count $most -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {![dict exists $skipped [[sta::sta_to_db_inst $cell] getName]]} {
      lappend flops [get_full_name $cell]
    }
  }

  set swaps 0
  foreach flop $flops {
    set clock [get_pins -quiet $flop/CLK]
    set data [get_pins -quiet $flop/D]
    if {![llength $clock] || ![llength $data]} {
      continue
    }
    set net [get_nets -of_objects $clock]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    for {set step 0} {$step < 2} {incr step} {
      set was [get_property $buffer ref_name]
      set slower [slower_flavour $was]
      if {![string match BUF* $was] || $slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
        break
      }
      set setup_before [get_property $data slack_max]
      replace_cell $buffer $slower
      annotate_parasitics
      set outputs [get_pins -of_objects [get_cells $flop] -filter "direction == output"]
      set out_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {[get_property $data slack_max] <= $setup_before || $out_slack < $margin_ps
          || [get_property $data slack_min] < $hold_margin_ps} {
        replace_cell $buffer $was
        annotate_parasitics
        break
      }
      incr swaps
      puts [format "eco: %s clocked later through %s, setup slack %.1f ps" $flop $slower [get_property $data slack_max]]
    }
  }
  puts "eco: $swaps clock buffers of late captures to a slower flavour"
}

# Port registers keep their clocks, since the port budgets count from the mean flop.
set port_flops [port_registers {clk scan_en}]
if {!$route_eco} {
  slower_capture_clocks 10 5 50 $port_flops
  report_worst_slack -max -digits 1
}

if {$route_eco} {
  delay_late_captures BUFx2_ASAP7_75t_L 5 25 50 $port_flops
  report_worst_slack -max -digits 1
  # The pass may reach its buffer bound while still short of the margin; what it has placed stands.
  if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
    puts "eco: hold repair stopped: $message"
  }
} else {
  # Most endpoints under 10 ps are scan inputs fed straight from a flop whose other paths
  # have no setup room to give (2 swaps for 438 endpoints at a margin of 10 ps and a room
  # of 40 ps), so the swap ECO aims at 5 ps.
  slow_hold_paths 5 25 500
}

# Slew by flavour. The driver of a pin over 310 ps moves to a faster flavour, which keeps its
# footprint and wires, unless its own inputs then fall under the hold margin. bank_route_36
# was signed off with two data pins at 320.1 and 321.1 ps against the 320 ps limit, which the
# route stage's repair had left at its estimate's margin.
proc faster_flavour {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc faster_slew_drivers {limit_ps hold_margin_ps} {
  set_max_transition $limit_ps [current_design]
  set swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set drivers [lsort -unique $drivers]
    puts "eco: slew round $round, [llength $drivers] drivers of pins over $limit_ps ps"
    set made 0
    foreach name $drivers {
      set cell [get_cells $name]
      set was [get_property $cell ref_name]
      set faster [faster_flavour $was]
      if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
      }
      replace_cell $cell $faster
      annotate_parasitics
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set hold [tcl::mathfunc::min {*}[lmap input $inputs {get_property $input slack_min}]]
      if {$hold < $hold_margin_ps} {
        replace_cell $cell $was
        annotate_parasitics
        continue
      }
      incr made
    }
    incr swaps $made
    if {!$made} {
      break
    }
  }
  puts "eco: $swaps drivers to a faster flavour for slew"
}

if {!$route_eco} {
  faster_slew_drivers 310 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A swap ECO leaves every cell's footprint, place and wires as they were: the swaps are written
# out for eco_swap.tcl.
if {!$route_eco} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      error "eco: new cell $name in a swap ECO"
    }
    set was [dict get $before $name]
    if {$was ne $now} {
      regsub {_ASAP7_75t_(L|SL|R)$} [lindex $was 0] {} was_base
      regsub {_ASAP7_75t_(L|SL|R)$} [lindex $now 0] {} now_base
      if {[lrange $was 1 end] ne [lrange $now 1 end] || $was_base ne $now_base} {
        error "eco: $name changed beyond its flavour: $was to $now"
      }
      lappend swaps [list $name [lindex $now 0]]
    }
  }
  set file [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  puts "eco: [llength $swaps] threshold swaps, no cell added or moved"
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the new cells find no room among locked ones, the others are freed. Every cell that
# moves then counts as changed.
if {[catch {detailed_placement} message]} {
  puts "eco: legalization among locked cells failed, so every cell may move"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that changed. A threshold swap keeps the footprint and the pins of its cell, so its
# wires stand. New, resized and moved cells get their nets routed again.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
  return $base
}
set swapped 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    set was [dict get $before $name]
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
puts "eco: $swapped threshold swaps, [llength $changed] new, resized or moved cells"

# Routes of every net on a changed cell. Taking the nets of the cells beside each change too
# (20,704 nets against 1,912 on the routed bank) did not spare the router its stop on a pin
# without an access point (DRT-1231).
proc signal_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Cells within 2 um of a cell in the same row band, marked new, changed or as routed
proc report_neighbours {inst before} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    set name [$other getName]
    set now [list [[$other getMaster] getName] {*}[$other getLocation] [$other getOrient]]
    if {![dict exists $before $name]} {
      set state new
    } elseif {[dict get $before $name] ne $now} {
      set state changed
    } else {
      set state "as routed"
    }
    puts [format "eco: beside %s (%s at %s): %s %s at %s, %s" [$inst getName] [[$inst getMaster] getName] \
      [$inst getLocation] $name [[$other getMaster] getName] [$other getLocation] $state]
  }
}

set nets [signal_nets_of $changed]
destroy_wires $nets
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental

# The router keeps the wires of every other net. It may still move a neighbour's wire to
# clear a violation.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A pin left without an access point stops the router. Its cell's nets are then routed again
# too, a few times at most.
set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set attempts 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args -verbose 1} message]} {
  incr attempts
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempts > 3 || ![llength $pins]} {
    error "eco: detailed route stopped: $message"
  }
  set blocked [dict create]
  foreach {match pin} $pins {
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst ne "NULL"} {
      dict set blocked [$inst getName] $inst
    }
  }
  foreach inst [dict values $blocked] {
    report_neighbours $inst $before
  }
  set nets [signal_nets_of [dict values $blocked]]
  destroy_wires $nets
  puts "eco: no access point on [dict size $blocked] cells, [dict size $nets] of their nets routed again"
}

# Rerouted long nets can break antenna rules again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args -verbose 1
  incr antenna_rounds
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  error "eco: $violations routing violations or unrouted nets left"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
