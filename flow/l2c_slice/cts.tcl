# l2c_slice before the clock tree
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/lib/leaf_drivers.tcl

# Tag macro clock pins leave the net for the tree builder, which would put them on a macro tree
# clocked well ahead of the flops around them. clock.tcl hangs them back on the register tree.
set parked {}
foreach master {fakeregfile_128x64} {
  foreach macro [macros_of $master] {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend parked [list [$macro getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
}
odb::dbStringProperty_create [ord::get_db_block] l2c_macro_clock_pins $parked
puts "clock: [llength $parked] macro clock pins parked"

# Leaf drivers as in the bank: every gate among its own flops, cloned where it has more than 16
# or spreads over more than 20 um, and leaf buffers for the ungated flops. The registers that
# launch into a bank and those that capture from one are clocked in windows of their own (Clock
# plan), so each leaf driver takes registers of one role only.
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl
set roles [boundary_roles]
set role_counts [dict create]
dict for {name role} $roles {
  dict incr role_counts $role
}
puts "clock: boundary registers by role: $role_counts"
clone_clock_gates 16 20 {8 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL} $roles
build_ungated_leaves clk 16 20 {8 BUFx2_ASAP7_75t_SL 16 BUFx3_ASAP7_75t_SL} $roles

# The designed trunk to the bank pins, and a local tree for each half of the north band and for
# the south band. The builder sees only the local roots' nets.
set roots [build_clock_trunk BUFx24_ASAP7_75t_SL]
hang_leaves_on_roots $roots
set clock_nets {}
dict for {name net} $roots {
  lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
detailed_placement
fix_clock_trunk
global_connect
