# l2c_slice final report
# The platform's RC table leaves M8 and M9 without resistance, which stops the drop analysis
# of the mesh (PSM-0021). These are the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Ports on a net of another name
# The netlist writer takes a net named like a port for the port itself. Where placement moved a
# port onto a repeater's net and left its old net, under the port's name, on the driver's side,
# the written netlist had the driver and the last repeater both on the port, through a loop of
# repeaters (16 of the banks' scan_out ports in slice_route_19). The two nets swap names.
set block [ord::get_db_block]
set swapped 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set namesake [$block findNet $name]
  if {$namesake ne "NULL"} {
    $namesake rename "[$net getName]_source"
  }
  $net rename $name
  incr swapped
}
puts "final: $swapped ports given back a net of their own name"
