# l2c_bank after pin placement: the south pins are spread evenly over their half of the logic region.
# The pin placer packs each group where its cells lie; spread, the pins keep the placer's order
# and leave room on M5 between them. The pins are final here, so the views of the placed bank
# on which the slice starts carry the routed bank's pin positions.
source $::env(L2C_ROOT)/flow/l2c_bank/region.tcl
source $::env(L2C_ROOT)/flow/l2c_bank/south_pins.tcl

# Pins under a macro column reach the logic over the macro on M5 and M6 only. Write-back
# outputs under macro columns overflowed M6 there (bank_route_9), so fill and write-back pins are
# kept to the two halves of the logic region.
lassign [bank_region_halves] west_half east_half
spread_south_pins fill_* {*}$west_half
spread_south_pins wb_* {*}$east_half

# The step wrote its database before this hook, so it is written again.
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
