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
