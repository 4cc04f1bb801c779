# l2c_slice before the clock tree
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl

# Macro clock pins leave the net for the tree builder, which would put the tag macros on one
# macro tree with the banks, clocked well ahead of the top's flops, and would match a bank's
# insertion only by delaying the whole register tree. clock.tcl hangs them back by arrival.
set parked {}
foreach master {fakeregfile_128x64 l2c_bank} {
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
