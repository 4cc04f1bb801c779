# l2c_slice power grid: M1 and M2 rails, M5 and M6 straps in the bands and channels,
# sparse M7 straps, and the M8 and M9 mesh over everything

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 at half the M9 pitch, so that M7 over the tag macros reaches M8 within about 6 um.
# M8 carries no signals, so this takes no routing tracks.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread cuts: pdngen's default via arrays break the kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks bring their supplies as M6 pins, which the M7 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells l2c_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Tag macros carry M4 supply bars, picked up by M5 straps of their own
define_pdn_grid -name tag_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
# Each macro draws about 10 mA through its M4 bars, so it gets three wide pairs. The offset keeps
# them all out of an abutting neighbour's halo, where pdngen drops straps.
add_pdn_stripe -grid tag_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
