# Mainsheet-L2C bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 67000                      # the frozen RTL's 66,705 a bank
# The line rate needs line buffers for which 1.5 times the earlier 52,000 (78,000)
# left no room. The slice outline, the 53% start and the channels bound the bank.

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

# The bank's outline is no goal of its own: it starts at 53% utilization with the
# data macros counted, and the four banks, with channels of at most 12 um, and the
# top fit the slice outline, which is fixed (l2c_slice.limits.toml)
