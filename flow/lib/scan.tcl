# Scan cells on the synthesized netlist

# Every DFFHQN becomes the SDFH of the same drive and Vt, with its enable on scan_en.
# Until the chains are stitched by location after placement, SI takes the flop's own QN,
# so that no input floats and no endpoint is left unconstrained.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "swap_scan_flops: the design has no scan_en net"
  }

  # swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {![regexp {^(SDFH|ICG)} [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "swap_scan_flops: [llength $plain] registers have no scan twin, first [lindex $plain 0]"
  }
  puts "swap_scan_flops: $swapped flops now SDFH"
}
