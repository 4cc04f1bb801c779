# l2c_bank before the clock tree
source $::env(L2C_ROOT)/flow/lib/macro_clocks.tcl
source $::env(L2C_ROOT)/flow/lib/leaf_drivers.tcl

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

# Leaf drivers. Every gate drives its own flops, cloned where it has more than 16 or spreads over
# more than 14 um, and the ungated flops get leaf buffers of up to 16 over the same span. Each is
# sized for its load, so that the last stage takes about the same time everywhere. Groups of 24
# within 30 um left the gates' stage at 15 to 99 ps and the flops 98 ps apart at SS on placement
# parasitics, against 65 ps with 16 within 20 um (bank_route_17 trials). At 20 um an ICGx4 clone
# of fill slot 6 drove 16 flops over 18 x 18 um as routed, with 46.6 ps of slew at its output and
# up to 62.6 ps at the far flops at TT (bank_route_36, limit 60 ps), so the span is now 14 um.
clone_clock_gates 16 14 {8 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL}
build_ungated_leaves clk 16 14 {8 BUFx2_ASAP7_75t_SL 16 BUFx3_ASAP7_75t_SL}

# The clones share their gate's enable net, which placement's repair never saw: one NOR2 drove
# the 101 clones of the compressor's image gate (244 fF, 2.3 ns of slew at SS), and the setup
# repair after the tree started from -1,031 ps there. So the enable nets are buffered now.
estimate_parasitics -placement
repair_design
detailed_placement

# The builder makes a tree on the root net alone, with the leaf drivers as its sinks.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets clk"
