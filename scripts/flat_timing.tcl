# Flat timing of l2c_slice with its four banks, one mode and one corner a session (OpenSTA)

proc fail {message} {
  puts "flat timing: error: $message"
  exit 1
}

proc step {text} {
  puts "flat timing: [clock format [clock seconds] -format %T] $text"
  flush stdout
}

proc level_of {name} {
  if {[regexp {^(u_bank[0-3])/} $name -> level]} { return $level }
  return top
}

set out $::env(L2C_OUT)
file mkdir $out

# Liberty of the corner
set corner [dict get {slow SS fast FF} $::env(L2C_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels' netlists, the bank as a module of the top
read_verilog $::env(L2C_BANK_NETLIST)
read_verilog $::env(L2C_SLICE_NETLIST)
link_design l2c_slice
step "linked"

set banks [lsort [lmap cell [get_cells -filter "ref_name == l2c_bank" *] { get_full_name $cell }]]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} { fail "bank instances are '$banks'" }

# parasitics, the bank's once for each instance
if {$::env(L2C_SLICE_SPEF) ne ""} {
  read_spef $::env(L2C_SLICE_SPEF)
  foreach bank $banks { read_spef -path $bank $::env(L2C_BANK_SPEF) }
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# A driver without parasitics counts only if its net has a load: CTS dummy loads
# and unused macro outputs drive nothing.
set unannotated 0
if {$::env(L2C_SLICE_SPEF) ne ""} {
  set report [open $out/annotation.txt]
  foreach line [split [read $report] \n] {
    if {[regexp {^Found \d+ partially} $line]} { set partial 1 }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[info exists partial]} { incr unannotated; continue }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} { set pin [sta::get_port_pin [get_ports $name]] }
    if {![llength $pin] || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} { incr unannotated }
  }
  close $report
}
step "parasitics read"

# The SDC propagates the clock once clock_tree_built is set, and placed netlists leave it clear.
set ::clock_tree_built $::env(L2C_TREE_BUILT)
source $::env(L2C_SDC)
step "constraints read"

# Inside a bank the data macros have a typical view only. The bank's own SDC derates
# their delays and their setup and hold times by 10%, and the slice SDC can't name them,
# so the same derates are set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

worst_slack -max
step "timed"

# every level holds registers
set registers [dict create]
foreach cell [all_registers -cells] { dict incr registers [level_of [get_full_name $cell]] }
foreach level [concat top $banks] {
  if {![dict exists $registers $level]} { fail "no register in $level" }
}

# Every path between levels passes a bank pin, since the banks have no feedthrough.
set boundary {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_full_name $pin] ne "$bank/clk"} { lappend boundary $pin }
  }
}

# slack over all paths and over the cross-boundary ones
set unclocked 0
foreach pin [all_registers -clock_pins] { incr unclocked [expr {![llength [get_property $pin clocks]]}] }
set summary [list "unclocked\t$unclocked" "unannotated\t$unannotated"]
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -endpoint_path_count 1 -unique_paths_to_endpoint \
    -group_path_count 10000000 -slack_max -1e-6]]
  lappend summary "slack\tall\t$check\t$worst\t$total\t$failing"
  step "$check over all paths"

  report_checks -path_delay $delay -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/paths_$check.txt
  set ends [find_timing_paths -through $boundary -path_delay $delay -endpoint_path_count 1 \
    -unique_paths_to_endpoint -group_path_count 10000000 -sort_by_slack]
  if {![llength $ends]} { fail "no cross-boundary $check path" }
  set worst 1e30
  set total 0.0
  set failing 0
  set endpoints [llength $ends]
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  sta::redirect_file_begin $out/cross_$check.txt
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
  step "$check over cross-boundary paths"
  lappend summary "slack\tcross\t$check\t$worst\t$total\t$failing\t$endpoints"
}

# Written in one go, apart from the reports that sta redirects.
set stream [open $out/summary.tsv w]
puts $stream [join $summary \n]
close $stream

if {!$::env(L2C_CLOCK_REPORT)} {
  puts "flat timing: done"
  exit 0
}

# Clock latency at a pin: the late arrival of the rising edge of clk, minus the edge.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {clk \^ \(clock (prop|ideal)\)} [$path tag]]} { lappend found [$path arrival] }
  }
  $paths finish
  if {![llength $found]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$found]]
}

# clock sinks: register clock pins, and the macros' clk pins
worst_slack -max
set sinks [open $out/clock_sinks.tsv w]
set reference [latency [sta::get_port_pin [get_ports clk]]]
if {$reference eq ""} { fail "no clock arrival at the port clk" }
puts $sinks "port\ttop\tclk\t$reference"
foreach bank $banks {
  set net [get_nets -of_objects [get_pins $bank/clk]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver] && [get_full_name $net] eq "clk"} { set driver [sta::get_port_pin [get_ports clk]] }
  if {[llength $driver] != 1} { fail "$bank/clk has [llength $driver] drivers" }
  puts $sinks "bank_pin\t$bank\t[get_full_name $driver]\t[latency $driver]"
}
set clock_pin [dict create]
foreach pin [concat [all_registers -clock_pins] \
               [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name == clk"]] {
  set name [get_full_name $pin]
  if {[dict exists $clock_pin [get_full_name [get_cells -of_objects $pin]]]} continue
  set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
  puts $sinks "$kind\t[level_of $name]\t$name\t[latency $pin]"
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $name
}
close $sinks

# Register pairs across the boundary: endpoints behind each bank pin, and their startpoints in another level.
set pairs [open $out/cross_pairs.tsv w]
set seen [dict create]
set found [dict create]
foreach bank $banks {
  foreach port [get_pins $bank/*] {
    if {[get_full_name $port] eq "$bank/clk"} continue
    foreach end [get_fanout -from $port -flat -endpoints_only] {
      if {[dict exists $seen [get_full_name $end]] || [get_property $end is_port]} continue
      dict set seen [get_full_name $end] 1
      set capture [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $clock_pin $capture]} continue
      foreach start [get_fanin -to $end -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        set launch [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $clock_pin $launch] || [level_of $launch] eq [level_of $capture]} continue
        dict set found "[dict get $clock_pin $launch]\t[dict get $clock_pin $capture]" 1
      }
    }
  }
}
puts $pairs [join [dict keys $found] \n]
close $pairs
puts "flat timing: done"
