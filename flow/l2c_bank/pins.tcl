# l2c_bank pin plan: command, write data, return and messages north, fill and writeback south.
# Inputs sit west of the clock and outputs east of it on both edges.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

lassign [die_box] left bottom right top
set middle [expr {($left + $right) / 2}]

# clock at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $top] -pin_size {0.024 0.3} -force_to_die_boundary

# north edge
set command_west [expr {$middle - 14}]
set command_east [expr {$middle + 14}]
set_io_pin_constraint -region top:$left-[expr {$command_west - 1}] -pin_names [port_names {wdata_*}]
set_io_pin_constraint -region top:$command_west-$command_east \
  -pin_names [port_names {cmd_* msg_* rst_n scan_* ret_ready ret_valid}]
set_io_pin_constraint -region top:[expr {$command_east + 1}]-$right -pin_names [port_names {ret_data* ret_id*}]

# South edge, along the two logic strips only. The macros stand on the south core edge, and a
# pin under a macro column reaches the logic over the macro on M5 and M6 alone.
source $::env(L2C_ROOT)/flow/l2c_bank/strips.tcl
lassign [bank_strips] west_strip east_strip
set_io_pin_constraint -region bottom:[join $west_strip -] -pin_names [port_names {fill_*}]
set_io_pin_constraint -region bottom:[join $east_strip -] -pin_names [port_names {wb_*}]
