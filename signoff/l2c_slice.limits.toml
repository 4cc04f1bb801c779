# Mainsheet-L2C slice top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own 16,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% flat limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Crossbar, north edge
[[timing.port]]
name = ["req_*", "rsp_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Memory fabric, south edge
[[timing.port]]
name = ["fill_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Clock from the spine tap
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[power]
macro_mw.fakeregfile_128x64 = 1.0  # at full access rate, an estimate

[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# A bank serves one line every 16/LANES cycles: cycles per line of one bank, times
# LANES, for back-to-back write hits (merges) and for back-to-back fills, the worse
[[goal]]
figure = "bench_bank_line_lane_cycles"
max = 16

# Slice outline, fixed at RTL freeze: 484.176 x 581.04 um (aspect 1.20),
# from four banks of 203.904 x 205.2 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 281325
max = 281326
