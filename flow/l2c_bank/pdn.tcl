# l2c_bank power grid: M1 and M2 rails, M5 and M6 mesh, supply pins on M6

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 pairs every 2.7 um. The rails carry about 28 ohm/um (M1 and M2 together), and the tree's
# large buffers draw some 60 uA each, so at 5.4 um a buffer midway between pairs dropped 3 mV
# and two stacked ones 4 mV, where the bank's share of the IR limit is 3.5 mV.
set strap_pitch 2.7
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# A row that stops at a macro column or at the core edge runs on past its last M5 pair, and the
# cells at its end hang on the rails alone. In bank_route_15 the west strip's rows ran 4.9 um past
# their last pair, and a level-3 clock buffer at one such end set the worst drop (6.6 mV on VDD,
# 7.2 mV on VSS). Every row end more than a micron beyond the regular pairs gets a pair of its own,
# 0.2 um inside the end. Note that pdngen's offset is to the middle of a pair's first (VSS) strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first_pair [expr {$core_left + $strap_offset - 0.06}]
set pair_width 0.312
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [expr {double([$box xMin]) / $dbu}] left
  dict set row_ends [expr {double([$box xMax]) / $dbu}] right
}
set end_pairs 0
dict for {end side} $row_ends {
  if {$side eq "left"} {
    set pair [expr {$first_pair + ceil(($end - $first_pair) / $strap_pitch) * $strap_pitch}]
    set overhang [expr {$pair - $end}]
    set clearance [expr {$end + 0.2 - ($pair - $strap_pitch + $pair_width)}]
    set offset [expr {$end + 0.26 - $core_left}]
  } else {
    set pair [expr {$first_pair + floor(($end - $pair_width - $first_pair) / $strap_pitch) * $strap_pitch}]
    set overhang [expr {$end - $pair - $pair_width}]
    set clearance [expr {$pair + $strap_pitch - ($end - 0.2)}]
    set offset [expr {$end - 0.2 - $pair_width + 0.06 - $core_left}]
  }
  if {$overhang > 1.0 && $clearance < 0.1} {
    puts "power grid: row end at $end um left without its own pair, too close to a regular one"
  } elseif {$overhang > 1.0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset $offset -number_of_straps 1
    incr end_pairs
  }
}
puts "power grid: [dict size $row_ends] row ends, $end_pairs with an M5 pair of their own"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Data macros carry their supplies as M4 bars. M5 straps over each macro pick them up
# and meet the M6 mesh, and stay at least 2 um clear of the macro's pin edge.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}
