# l2c_bank macro placement: four segment columns of two data macros each, two columns against
# the west core edge and two against the east one, and one logic region between them.
# Every column has its pins on the side towards the logic. The inner column of each side faces
# the logic region; the outer one faces a pin channel behind the inner column, and its nets reach
# the logic over the inner column on M6 (the macros block M1 to M4 only).
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

lassign [core_box] core_left core_bottom core_right core_top

# data macros sorted by name, so that pair c holds the two halves of segment column c
set data_macros [macros_of fakeram_256x128]
if {[llength $data_macros] != 8} {
  error "bank floorplan: expected 8 data macros, found [llength $data_macros]"
}
set macro_master [[lindex $data_macros 0] getMaster]
set macro_width [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]

# The pin channel is narrower than the two row halos (MACRO_ROWS_HALO_X of 2 um each side), so
# it holds no rows and no cells: it is kept for the outer macros' pin wires, which leave the
# pins on M4 and climb to M6 there. 3.84 um holds 80 M5 tracks for 267 pins on an 84 um edge.
set channel 3.84
set region [expr {$core_right - $core_left - 4 * $macro_width - 2 * $channel}]
puts "bank floorplan: logic region of [format %.2f $region] um, pin channels of $channel um"

# Pins sit on the macro's west edge, so the west columns are mirrored (MY) to face east.
set column_left [list \
  $core_left \
  [expr {$core_left + $macro_width + $channel}] \
  [expr {$core_right - 2 * $macro_width - $channel}] \
  [expr {$core_right - $macro_width}]]
set column_orient {MY MY R0 R0}

# The south macro of each column is flush with the south core edge and the north macro with the
# north one, so that a band of full-width rows runs across the middle of the bank on each side.
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_left $column]
  set orient [lindex $column_orient $column]
  set south [lindex $data_macros [expr {2 * $column}]]
  set north [lindex $data_macros [expr {2 * $column + 1}]]
  place_macro -macro_name [$south getName] -location [list $x $core_bottom] -orientation $orient -exact
  place_macro -macro_name [$north getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation $orient -exact
}
