# l2c_bank macro placement: four segment columns of two data macros each.
# Columns 0 and 1 face the west logic strip, columns 2 and 3 the east one.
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

# two strips share what the columns leave
set strip_width [expr {($core_right - $core_left - 4 * $macro_width) / 2}]
puts "bank floorplan: logic strips of [format %.2f $strip_width] um"

# Pins sit on the macro's west edge, so even columns are mirrored (MY) to face east.
set column_left [list \
  $core_left \
  [expr {$core_left + $macro_width + $strip_width}] \
  [expr {$core_left + 2 * $macro_width + $strip_width}] \
  [expr {$core_right - $macro_width}]]
set column_orient {MY R0 MY R0}

# The south macro of each column is flush with the south core edge and the north macro with the
# north one, so that a band of full-width rows runs across the middle of the bank. Nets between
# the two strips cross there on every layer; with the pair stacked against the south edge, 1,584
# of them crossed the middle columns, where M6 is the only horizontal layer, and many detoured
# round them (bank_route_10 against bank_route_12 in runs/bank_route.rst).
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_left $column]
  set orient [lindex $column_orient $column]
  set south [lindex $data_macros [expr {2 * $column}]]
  set north [lindex $data_macros [expr {2 * $column + 1}]]
  place_macro -macro_name [$south getName] -location [list $x $core_bottom] -orientation $orient -exact
  place_macro -macro_name [$north getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation $orient -exact
}
