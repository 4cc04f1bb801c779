# l2c_slice pin plan: crossbar ports north, fabric and scan ports south.
# Requests sit west of the clock and responses east of it; fills west and writebacks east.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

lassign [die_box] left bottom right top
set middle [expr {($left + $right) / 2}]

# clock from the spine tap, at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $top] -pin_size {0.024 0.3} -force_to_die_boundary

# north edge
set_io_pin_constraint -region top:$left-[expr {$middle - 2}] -pin_names [port_names {req_* rst_n}]
set_io_pin_constraint -region top:[expr {$middle + 2}]-$right -pin_names [port_names {rsp_*}]

# south edge
set_io_pin_constraint -region bottom:$left-[expr {$middle - 20}] -pin_names [port_names {fill_*}]
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names [port_names {scan_*}]
set_io_pin_constraint -region bottom:[expr {$middle + 20}]-$right -pin_names [port_names {wb_*}]
