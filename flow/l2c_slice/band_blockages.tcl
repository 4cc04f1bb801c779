# Partial blockages in the middle of both bands, next to the bank rows

# Return and write data from both bank columns meet in the middle of each band, and the placer
# packed the response merge and the writeback queue against the bank edge there, within 30 um of
# the bank pins. Their horizontal wires then took the same rows and overflowed them, while the rest
# of the band's height stayed empty. The blockages keep the density low in that strip, so the
# logic and its horizontal wiring spread over the band. The legalizer takes them as hard
# blockages, so they go before legalization.
proc block_band_middles {depth_um width_um max_density} {
  set block [ord::get_db_block]
  if {[llength [$block getBlockages]]} {
    return 0
  }
  lassign [dict get [channel_boxes] column] column_left south_foot column_right north_head
  set middle [expr {($column_left + $column_right) / 2}]
  set left [expr {$middle - $width_um / 2}]
  set right [expr {$middle + $width_um / 2}]
  create_blockage -region [list $left $north_head $right [expr {$north_head + $depth_um}]] -max_density $max_density
  create_blockage -region [list $left [expr {$south_foot - $depth_um}] $right $south_foot] -max_density $max_density
  puts [format "bands: partial blockages at %d%% over x %.1f to %.1f um, %.1f um deep" $max_density $left $right $depth_um]
  return 2
}

proc remove_band_blockages {} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "bands: $removed partial blockages removed"
  return $removed
}
