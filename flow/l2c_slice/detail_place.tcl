# l2c_slice before detailed placement: repeaters between the bands go to a band, then the channel
# rows come back. Legalization fails its own check on the taps of parked rows next to open ones.
# Nets that still run from band to band then get their repeaters over the banks.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/band_blockages.tcl
remove_band_blockages
evict_logic_between_bands
move_buffers_to_bands
source $::env(L2C_ROOT)/flow/l2c_slice/open_channels.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/spans.tcl
# A span segment runs some 210 um on M7 over a bank row. Behind BUFx4 such segments took up to
# 236 ps at SS on slice_route_19's extraction, with up to 150 ps of slew, so the repeaters are BUFx12f.
buffer_long_nets BUFx12f_ASAP7_75t_L

# req_ready is rst_n ANDed with a register, the one path from an input port to an output port, and
# the two port delays leave it 153 ps at SS. Its gate and the buffers after it go beside the
# req_ready pin, which stands next to rst_n. Left beside the register, 74 um away, the path took
# 169 ps (slice_route_39).
set block [ord::get_db_block]
set port_box [[$block findBTerm req_ready] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set net [[$block findBTerm req_ready] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && ![[$driver getInst] isFixed]} {
  set inst [$driver getInst]
  $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] $port_y
  puts "req_ready: [$inst getName] ([[$inst getMaster] getName]) moved beside the pin"
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
