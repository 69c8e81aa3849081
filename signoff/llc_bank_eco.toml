# Bank partition sign-off at 900 MHz, after the timing ECO
# The same limits as at 870 MHz, with the ECO's own SDC, layout and goals.
# The bench's planted faults are judged by the 870 MHz configuration, since
# the RTL and the bench are frozen.
include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.power.toml"]
design = "designs/llc_bank.json"

[files]
synth = "build/synth/llc_bank/llc_bank.v"
def = "build/eco/llc_bank/final.def"
gds = "build/eco/llc_bank/final.gds"

# The ECO starts from a copy of the routed 870 MHz database
[frozen]
start = "build/eco/llc_bank/start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# 900 MHz, and at most 4% of the level's cells added, removed, resized or moved
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0

# The workload runs at the ECO's period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=1.111"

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
sdc = ["eco/llc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/llc_bank.shift.sdc"]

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
