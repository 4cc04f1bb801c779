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

# The gate takes rst_n from an input buffer of its own beside the port, and repair leaves that net
# and the port net alone, while the port's first input buffer keeps the rest of the reset. On an
# in-session global route of slice_place_40, a BUFx2 that repair had put in front of the gate took
# 53 ps of the 153. Fed behind one buffer for the rest of the reset instead (slice_place_42 and
# 43), every other rst_n load had a stage more.
proc drives_from {net source} {
  while {$net ne "NULL" && $net ne $source} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $source}]
}

set port_net [[$block findBTerm rst_n] getNet]
set input_buffer [[lindex [$port_net getITerms] 0] getInst]
foreach pin [$inst getITerms] {
  if {[$pin isInputSignal] && [drives_from [$pin getNet] $port_net]} {
    set old_net [$pin getNet]
    $pin disconnect
    lassign [$input_buffer getLocation] buffer_x buffer_y
    set ready_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] rst_n_ready_buffer]
    $ready_buffer setLocation $buffer_x $buffer_y
    $ready_buffer setPlacementStatus PLACED
    set ready_net [odb::dbNet_create $block rst_n_ready]
    [$ready_buffer findITerm A] connect $port_net
    [$ready_buffer findITerm Y] connect $ready_net
    [$ready_buffer findITerm VDD] connect [$block findNet VDD]
    [$ready_buffer findITerm VSS] connect [$block findNet VSS]
    $pin connect $ready_net
    $ready_net setDoNotTouch 1
    $port_net setDoNotTouch 1
    # buffers that only fed the gate
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set driver [[$old_net getFirstOutput] getInst]
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    puts "req_ready: [$inst getName]/[[$pin getMTerm] getName] on rst_n_ready_buffer beside [$input_buffer getName]"
    break
  }
}
