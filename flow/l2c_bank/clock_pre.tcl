# l2c_bank before the clock tree
source $::env(L2C_ROOT)/flow/lib/macro_clocks.tcl

# SLVT clock gates, since synthesis maps them to the flop's LVT
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICG.*_ASAP7_75t)_L$} $name {\1_SL} faster]} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
puts "clock gates swapped to SLVT: $swapped"

# data macro clocks off the root net
detach_macro_clocks clk
