# l2c_bank before global routing
source $::env(L2C_ROOT)/flow/lib/clock_leaves.tcl

split_long_clock_leaves 80

# Gates over more than 12 flops become ICGx4. An ICGx3 clone with 16 flops over 16 x 17 um gave
# 61.5 ps of clock slew at TT on sign-off's extraction (bank_route_17, limit 60 ps). They are
# swapped after the tree, which is then that of bank_route_17: its builder's last buffers were
# 41 ps apart at FF on global routes, against 68 ps in bank_route_18, whose tree was built
# around ICGx4 gates on another placement.
set upsized 0
set icgx4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx3_ASAP7_75t_SL"} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk ne "NULL" && [llength [$gclk getITerms]] > 13} {
    $inst swapMaster $icgx4
    incr upsized
  }
}
puts "clock gates upsized to ICGx4: $upsized"
detailed_placement
check_placement -verbose

# The tree builder gives the root net of every tree a double-spacing rule, and so the 512 byte
# clock gates of the merge each get one. Global routing then counted about 200 tracks of use in
# single gcells along those nets, which no later iteration removed (74,000 of the 91,000 tracks over
# after five iterations), so every clock net is routed on the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "clock nets taken off their non-default rule: $ruled"

# The floorplan stores the routing layers in the database, so a database placed before the clock
# layers changed still holds its clock nets to M5 and M6.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the macros M6 is the only horizontal layer, and with the platform's adjustment of 0.25 and
# the supply straps it keeps 6 tracks a gcell. The outer columns' pin nets cross the inner columns
# there. With the middle columns of the earlier two-strip floorplan at 59% utilization, every
# gcell still over after ten iterations lay over those columns, most one track over a capacity of
# 7 or 8. So M6, which carries no pins to reach, is not derated.
set_global_routing_layer_adjustment M6 0
