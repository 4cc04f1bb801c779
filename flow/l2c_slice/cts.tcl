# l2c_slice before the clock tree
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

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

# Big clock gates cloned, then four roots, each built as a tree of its own, with chains to the south
# roots and the bank pins. The builder sees only the roots' and the gates' nets. It then leaves the
# gates' branches unbalanced against the ungated flops, and builds a tree behind a gate only for a
# listed net.
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/clock_tree.tcl
puts "clock: [clone_clock_gates 64] clock gate clones"
set clock_nets [build_clock_roots BUFx24_ASAP7_75t_L 120]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
detailed_placement
global_connect
