# l2c_bank before the clock tree: data macro clocks off the root net
source $::env(L2C_ROOT)/flow/lib/macro_clocks.tcl
detach_macro_clocks clk
