# The bank's two logic strips, as {west east} ranges of x in um, with half a micron kept clear of
# the macro columns on either side
proc bank_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set reach ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$reach ne "" && $left - $reach > 10 * $dbu} {
      lappend gaps [list [expr {double($reach) / $dbu + 0.5}] [expr {double($left) / $dbu - 0.5}]]
    }
    if {$reach eq "" || $right > $reach} {
      set reach $right
    }
  }
  if {[llength $gaps] != 2} {
    error "bank_strips: [llength $gaps] gaps between the macro columns, not 2"
  }
  return $gaps
}
