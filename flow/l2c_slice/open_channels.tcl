# Channel rows back for repair and legalization, so that repeaters can stand there
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
puts "channels: [restore_rows l2c_channel_rows] rows restored"

# Global placement stops at a few percent of overflow, so some logic still sits over the
# channels and the banks, and legalization would take it to the channel rows.
evict_logic_between_bands
remove_buffers_between_bands
