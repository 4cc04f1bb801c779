# Sign-off of the bank partition
include = "signoff/l2c_bank.limits.toml"
design = "designs/l2c_bank.json"
patience = 3

[files]
synth = "build/l2c_bank/synth.v"
odb = "build/l2c_bank/final.odb"
gds = "build/l2c_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_bank.shift.sdc"]

# Partition budgets: every input comes from a top register and is taken
# into a bank register at once, and every output leaves a bank register.
# 0.40 ns covers the top's clock-to-output and its flight across a bank and
# a channel, and leaves the bank 0.5 ns for its own short port paths. The top
# clocks its launching registers no earlier than the bank's mean flop and its
# capturing registers no later, so an input holds for 0.01 ns and an output
# must hold for 0.02 ns after the mean (specification, Bank port budgets).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.01, 0.40]
output_ns = [-0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The bank is tested where it stands, in the slice around it
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The flat bank maps each register to a DFFHQN with the inverter in front of
# D (flow/lib/dff_map.v), so every flop of the netlist holds the inverse of
# its RTL register. equiv proves the final netlist against the synthesized
# one flop by flop, and the rtl check compares what the registers feed over
# its random runs.
[[retimed]]
registers = ["*"]
reason = "the flat synthesis stores every register inverted, with the inverter in front of the D input of a DFFHQN, so no flop keeps the polarity of its RTL register"
