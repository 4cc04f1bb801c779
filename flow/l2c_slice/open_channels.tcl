# Channel rows back for legalization, the clock tree and the repairs. Until then they stay parked,
# so that repair keeps its repeaters in the bands and no net detours through a channel.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
puts "channels: [restore_rows l2c_channel_rows] rows restored"
