# Top cells in the channels between the banks. Buffers and taps may stand there; any other
# cell fails the check.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
read_db $::env(L2C_PLACED_DB)

set boxes [channel_boxes]
set counts [dict create]
set logic {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set channel [channel_of $inst $boxes]
  if {$channel eq ""} {
    continue
  }
  set kind [expr {[string match TAPCELL* [$master getName]] ? "tap" : "buffer"}]
  if {![channel_cell [$master getName]]} {
    set kind logic
    lappend logic "[$inst getName] ([$master getName])"
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  dict incr counts "$channel $kind $unit"
}

puts [format "%-8s %-7s %-16s %7s" channel kind unit cells]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-8s %-7s %-16s %7d" {*}$key [dict get $counts $key]]
}
foreach cell [lrange $logic 0 19] {
  puts "channels: logic cell $cell"
}
if {[llength $logic]} {
  error "channel check: [llength $logic] logic cells in the channels"
}
puts "channel check: clean"
