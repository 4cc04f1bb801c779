# Wire RC for estimates on the bank's global routes, scaled to the sign-off extraction.
# On the routed database of bank_route_19, sign-off's extraction (the platform's RCX rules)
# gave 1.10 times the wire capacitance that the global routes estimate with the platform's layer
# values, on the 321 nets over 10 fF of a sample of 2,142, and the 210 pins over the slew limit
# read 1.26 times their estimated slew. With capacitance times 1.10 and resistance times 1.20,
# the global routes of that database read -66.0 ps of setup at SS, against -62.7 ps on the
# flow's extraction as routed (and -4.8 ps with the platform's values), and those pins' slew came
# within 1.07 of sign-off's on average (1.24 at most).
set l2c_rc_scale {capacitance 1.10 resistance 1.20}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance [expr {$r * [dict get $l2c_rc_scale resistance]}] \
      -capacitance [expr {$c * [dict get $l2c_rc_scale capacitance]}]
    incr scaled
  }
}
close $file
if {$scaled < 7} {
  error "route_rc: $scaled layer values found in the platform's setRC.tcl, against 7 (M1 to M7)"
}
puts "route_rc: wire capacitance x[dict get $l2c_rc_scale capacitance] and resistance x[dict get $l2c_rc_scale resistance] on $scaled layers"
