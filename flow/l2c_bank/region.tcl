# The bank's logic region between the inner macro columns, as {west east} in um, with half a
# micron kept clear of the columns on either side. Gaps of 10 um or less between macros are pin
# channels and hold no logic.
proc bank_logic_region {} {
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
  if {[llength $gaps] != 1} {
    error "bank_logic_region: [llength $gaps] logic regions between the macro columns, not 1"
  }
  return [lindex $gaps 0]
}

# The west and east halves of the logic region, with a micron between them
proc bank_region_halves {} {
  lassign [bank_logic_region] west east
  set middle [expr {($west + $east) / 2}]
  return [list [list $west [expr {$middle - 0.5}]] [list [expr {$middle + 0.5}] $east]]
}
