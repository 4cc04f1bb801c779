# Signal nets of a placed database with cells on both sides of an upright band (the bank's
# middle macro pair), grouped by the units they touch
read_db $::env(L2C_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {$::env(L2C_WEST_UM) * $dbu}]
set east [expr {$::env(L2C_EAST_UM) * $dbu}]
set counts [dict create]
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set w 0; set e 0
  set units {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    if {$x < $west} { set w 1 } elseif {$x > $east} { set e 1 }
    set n [$inst getName]
    set u [lindex [split $n /.] 0]
    if {![string match u_* $u]} { set u top }
    dict set units $u 1
  }
  foreach bt [$net getBTerms] {
    foreach pin [$bt getBPins] {
      set box [$pin getBBox]
      set x [$box xMin]
      if {$x < $west} { set w 1 } elseif {$x > $east} { set e 1 }
    }
    dict set units port 1
  }
  if {$w && $e} {
    incr total
    set key [join [lsort [dict keys $units]] +]
    dict incr counts $key
  }
}
puts "nets across the band: $total"
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
  puts [format "%6d %s" $v $k]
}
