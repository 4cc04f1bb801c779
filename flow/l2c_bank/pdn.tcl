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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Data macros carry their supplies as M4 bars. M5 straps over each macro pick them up
# and meet the M6 mesh, and stay at least 2 um clear of the macro's pin edge.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}
