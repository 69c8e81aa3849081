# Top-level sign-off
# The supply feed points are generated from the floorplan (make power-sources)
include = ["signoff/ordesa_llc.limits.toml", "signoff/ordesa_llc.power.toml"]
design = "design.json"
patience = 3

# The routed bank's views; CI's early check names the placed abstract's
# folder instead (-D bank_views=build/flow/llc_bank)
[vars]
bank_views = "build/flow/llc_bank/routed"

[files]
synth = "build/synth/ordesa_llc/ordesa_llc.v"
def = "build/flow/ordesa_llc/final.def"
gds = "build/flow/ordesa_llc/final.gds"

# Drivers and loads of every port, and the scan ports' budget in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ordesa_llc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ordesa_llc.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# Bank partition, hardened by its own run
[[macro]]
name = "llc_bank"
lef = "$bank_views/llc_bank.lef"
gds = "build/flow/llc_bank/final.gds"
lib = { slow = "$bank_views/llc_bank_slow.lib", fast = "$bank_views/llc_bank_fast.lib", typical = "$bank_views/llc_bank_typical.lib" }

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
