# l2c_slice macro placement: the four banks two by two between a south band and a north band,
# and the nine tag macros in facing pairs in the west half of the north band.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

lassign [core_box] left bottom right top
# The south band is a multiple of 8.64 um, so the banks keep the rows' and the M6 tracks' phase.
# The north band takes the rest of the height, since all of its wiring crosses the east end of the
# tag macro row, where only M6 passes over the macros' 33.6 um.
set south_band 51.84
set row_channel 10.8
set column_channel 11.952

# Banks go on multiples of the 0.048 um M5 pitch, so their pins stay on the top's tracks. The pair
# is centred across the core, and whatever width is left goes to a band along each side edge.
set banks [macros_of l2c_bank]
if {[llength $banks] != 4} {
  error "slice floorplan: expected 4 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set side_band [expr {floor(($right - $left - 2 * $bank_width - $column_channel) / 2 / 0.048 + 1e-6) * 0.048}]
set west [expr {$left + $side_band}]
set east [expr {$west + $bank_width + $column_channel}]
set south [expr {$bottom + $south_band}]
set north [expr {$south + $bank_height + $row_channel}]
puts [format "slice floorplan: side bands %.3f um, column channel %.3f um, row channel %.3f um, north band %.3f um" \
  $side_band $column_channel $row_channel [expr {$top - $north - $bank_height}]]

# u_bank0 and u_bank1 in the north row, u_bank2 and u_bank3 in the south row, west first, none mirrored
foreach bank $banks x [list $west $east $west $east] y [list $north $north $south $south] {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
}

# Tag macros sit flush with the north edge. Macros 2w and 2w+1 hold way w and face each other
# across a strip of their compare logic; the state macro faces the strip towards the middle.
set tag_macros [macros_of fakeregfile_128x64]
if {[llength $tag_macros] != 9} {
  error "slice floorplan: expected 9 tag macros, found [llength $tag_macros]"
}
set state_macro [lindex $tag_macros 0]
set way_macros [lrange $tag_macros 1 end]
set tag_width [to_um [[$state_macro getMaster] getWidth]]
set tag_height [to_um [[$state_macro getMaster] getHeight]]
set tag_y [expr {$top - $tag_height}]
set facing_strip 20.0

set x $left
foreach {even odd} $way_macros {
  place_macro -macro_name [$even getName] -location [list $x $tag_y] -orientation MY -exact
  set x [expr {$x + $tag_width + $facing_strip}]
  place_macro -macro_name [$odd getName] -location [list $x $tag_y] -orientation R0 -exact
  set x [expr {$x + $tag_width}]
}
place_macro -macro_name [$state_macro getName] -location [list $x $tag_y] -orientation MY -exact
