# l2c_bank: the swap ECO's threshold swaps made on the routed database
read_db $::env(RESULTS_DIR)/6_0_eco_in.odb
set block [ord::get_db_block]
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(L2C_RVT_LEF)
}

set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets $net
  }
}

set file [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swap: no $name or no $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_swap: $name does not take $master_name"
  }
  incr count
}
close $file

# every wire as routed
set lost 0
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  error "eco_swap: $lost of [llength $routed_nets] routed nets lost their wires"
}
puts "eco_swap: $count threshold swaps, all [llength $routed_nets] routed nets keep their wires"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
