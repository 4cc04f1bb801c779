# l2c_bank, functional mode (ps, fF)

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The bank's timing views are written without a driver on clk, because
# write_timing_model would add its delay to every arc.
if {![info exists ::l2c_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Scan enable is held low in functional mode, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data macro has a typical view only, so its arcs get a 10% derate at every corner.
# Its setup and hold times take the derate through -cell_check, since -cell_delay leaves
# check arcs alone. Hold is an early check, so 1.10 there lengthens it too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# port electricals
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 $outputs

# Every port is registered on both sides, which leaves the bank 0.54 ns of each cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $inputs
# The top clocks registers that launch into the bank no earlier than the mean arrival, and those
# that capture from it no later. Inputs therefore hold for 10 ps after the mean (22 ps of SLVT
# clock-to-output at FF, less 12 ps of derate on the unshared path), and outputs must hold for
# 20 ps after it (5 ps of hold, 10 ps of uncertainty and the same derate at the top register).
# Flat timing checks the real pairs across the boundary.
set_input_delay {*}$outside -min 10 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min -20 $outputs
