# l2c_slice, functional mode (ps, fF)

# clk from the spine tap
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Scan enable is held low in functional mode, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag macro has a typical view only, so its arcs get a 10% derate at every corner.
# Its setup and hold times take the derate through -cell_check, since -cell_delay leaves
# check arcs alone. Hold is an early check, so 1.10 there lengthens it too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# crossbar, north edge
set crossbar_in [get_ports {req_valid req_op* req_addr* req_mask* req_data* req_id* rsp_ready rst_n}]
set crossbar_out [get_ports {req_ready rsp_valid rsp_data* rsp_id*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $crossbar_in
set_load 4 $crossbar_out
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 $crossbar_in
set_input_delay {*}$outside -min 0 $crossbar_in
set_output_delay {*}$outside -max 380 $crossbar_out
set_output_delay {*}$outside -min 0 $crossbar_out

# memory fabric, south edge
set fabric_in [get_ports {fill_valid fill_addr* fill_data* wb_credit}]
set fabric_out [get_ports {fill_credit wb_valid wb_op wb_addr* wb_sector* wb_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fabric_in
set_load 8 $fabric_out
set_input_delay {*}$outside -max 470 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max 470 $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out

# scan, south edge
# The delays are the scan ports' budget in the sign-off configuration. In this mode scan_in
# reaches only SI pins, which the case analysis above leaves untimed.
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_in
set_load 8 $scan_out
set_input_delay {*}$outside -max 100 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 100 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# False path for setup: scan_out goes either to the next chain's scan input, which the chip's
# scan_en at 0 deselects just as the case analysis above deselects the slice's own SI pins,
# or to the tester, which samples it in shift mode only. Nothing samples scan_out at this
# clock. Hold stays checked.
set_false_path -setup -to $scan_out
