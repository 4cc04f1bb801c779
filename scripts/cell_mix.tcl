# Cell counts and areas of one level's database, by master (openroad)

read_db $::env(L2C_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count [dict create]
set hold [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr count $master
  # Hold repair names its buffers holdN, under the instance's module path if it has one,
  # and the flow's scan hold pass names its own hold_scanN.
  if {[regexp {(^|/)hold(_scan)?[0-9]+$} [$inst getName]]} { dict incr hold $master }
}

dict for {master number} $count {
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  set kind [expr {[$master isBlock] ? "macro" : ($signals ? "logic" : "physical")}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set holds [expr {[dict exists $hold $master] ? [dict get $hold $master] : 0}]
  puts "MASTER [$master getName] $kind $number $area $holds"
}
puts "cell mix: [$block getName] done"
