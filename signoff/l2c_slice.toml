# Sign-off of the slice top, with the four banks as hardened partitions
include = "signoff/l2c_slice.limits.toml"
design = "designs/l2c_slice.json"
patience = 4

[vars]
bank_views = "build/l2c_bank"

[files]
synth = "build/l2c_slice/synth.v"
odb = "build/l2c_slice/final.odb"
gds = "build/l2c_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_slice.shift.sdc"]

# The banks' chains run from the scan pins straight to the bank pins, and
# the bank takes 0.40 ns of each end, so in functional mode the tester side
# gets 0.10 ns. Setup to scan_out is a false path in functional mode, since
# only a scan input deselected by scan_en or the tester samples it
# (specification, Clocks, modes and corners); its hold stays checked.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The bank's views: by default those of the placed bank, which CI builds with make abstract-bank.
# make signoff passes -D bank_views=build/l2c_bank/views, the routed bank's.
[[macro]]
name = "l2c_bank"
lef = "$bank_views/l2c_bank.lef"
gds = "build/l2c_bank/final.gds"
lib = { slow = "$bank_views/l2c_bank_slow.lib", typical = "$bank_views/l2c_bank_typical.lib", fast = "$bank_views/l2c_bank_fast.lib" }

# Address bits that the interface ignores
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]"]
reason = "the interface ignores address bits 2 to 0: data operations use bits 39 to 6 and register accesses bits 11 to 3"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
