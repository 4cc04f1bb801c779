# Channels between the banks lose their rows for global placement, which otherwise fills
# them with band logic whose nets then cross a bank. The rows come back before repair.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl

set parked 0
dict for {channel box} [channel_boxes] {
  incr parked [park_rows_in l2c_channel_rows {*}$box]
}
puts [format "channels: %d rows parked, %d held for global placement" $parked \
  [llength [parked_rows l2c_channel_rows]]]

source $::env(L2C_ROOT)/flow/l2c_slice/band_blockages.tcl
block_band_middles 30.0 240.0 25
