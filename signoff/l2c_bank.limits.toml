# Mainsheet-L2C bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 0.5                  # the bank's share of the 3% flat limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram_256x128 = 2.5     # at full access rate, an estimate

# Bank outline, fixed at RTL freeze with the slice's: 203.904 x 205.2 um,
# 53% starting utilization with the data macros counted
[[goal]]
figure = "die_area_um2"
min = 41841
max = 41842
