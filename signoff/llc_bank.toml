# Bank partition sign-off
# The supply feed points are generated from the top's grid (make power-sources)
include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.power.toml"]
design = "designs/llc_bank.json"

[files]
synth = "build/synth/llc_bank/llc_bank.v"
def = "build/flow/llc_bank/final.def"
gds = "build/flow/llc_bank/final.gds"


# Port budgets of the partition: 65% of the period outside, 35% inside
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# Top-level register files, for the bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Inputs that the bank does not read
[[allow]]
what = "unread_input"
names = ["wb_done_error"]
reason = "a B error frees the victim buffer exactly as an OKAY response does and is reported nowhere (doc/interface.rst, AXI side), so the bit has no reader; it stays on the port list that the top and the bank share"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Faults in the bank's protocol rules that the bench must catch
# They stand in for the mutants check while it can't read this RTL (see tb/pending).
[[fault]]
patch = "tests/faults/shared_victim_way.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/victim_with_pending_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_tag_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_forwarding.patch"
fails = "bench"
