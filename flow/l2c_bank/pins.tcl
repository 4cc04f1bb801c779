# l2c_bank pin plan: command, write data, return and messages north, fill and writeback south.
# Inputs sit west of the clock and outputs east of it on both edges.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

lassign [die_box] left bottom right top
set middle [expr {($left + $right) / 2}]

# clock at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $top] -pin_size {0.024 0.3} -force_to_die_boundary

# North edge, over the logic region only, as on the south edge
source $::env(L2C_ROOT)/flow/l2c_bank/region.tcl
lassign [bank_logic_region] region_west region_east
set command_west [expr {$middle - 6.5}]
set command_east [expr {$middle + 6.5}]
set_io_pin_constraint -region top:$region_west-[expr {$command_west - 0.5}] -pin_names [port_names {wdata_*}]
set_io_pin_constraint -region top:$command_west-$command_east \
  -pin_names [port_names {cmd_* msg_* rst_n scan_* ret_ready ret_valid}]
set_io_pin_constraint -region top:[expr {$command_east + 0.5}]-$region_east -pin_names [port_names {ret_data* ret_id*}]

# South edge, over the logic region only, fill pins in its west half and writeback pins in its
# east half. The macros stand on the south core edge, and a pin under a macro column would reach
# the logic over the macro on M5 and M6 alone.
lassign [bank_region_halves] west_half east_half
set_io_pin_constraint -region bottom:[join $west_half -] -pin_names [port_names {fill_*}]
set_io_pin_constraint -region bottom:[join $east_half -] -pin_names [port_names {wb_*}]
