# l2c_bank after pin placement: the south pins are spread evenly over their logic strip.
# The pin placer packs each group where its cells lie; spread, the pins keep the placer's order
# and leave room on M5 between them. The pins are final here, so the views of the placed bank
# on which the slice starts carry the routed bank's pin positions.
source $::env(L2C_ROOT)/flow/l2c_bank/strips.tcl
source $::env(L2C_ROOT)/flow/l2c_bank/south_pins.tcl

# Pins under a macro column reach the logic over the macro on M5 and M6 only. The write-back
# outputs under the middle columns overflowed M6 there, so fill and write-back pins are kept to
# the two logic strips.
lassign [bank_strips] west_strip east_strip
spread_south_pins fill_* {*}$west_strip
spread_south_pins wb_* {*}$east_strip

# The step wrote its database before this hook, so it is written again.
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
