# Top-level sign-off at 900 MHz, after the timing ECO
# The same limits as at 870 MHz, with the ECO's own SDC, layout and goals, on
# the bank's ECO layout. The supply feed points are those of the floorplan.
include = ["signoff/ordesa_llc.limits.toml", "signoff/ordesa_llc.power.toml"]
design = "design.json"
patience = 3

# The views of the bank's ECO layout
[vars]
bank_views = "build/eco/llc_bank/views"

[files]
synth = "build/synth/ordesa_llc/ordesa_llc.v"
def = "build/eco/ordesa_llc/final.def"
gds = "build/eco/ordesa_llc/final.gds"

# The ECO starts from a copy of the routed 870 MHz database
[frozen]
start = "build/eco/ordesa_llc/start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# 900 MHz, and at most 4% of the level's cells added, removed, resized or moved
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0

# The workload runs at the ECO's core period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=1.111"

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
sdc = ["eco/ordesa_llc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/ordesa_llc.shift.sdc"]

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

# Bank partition after its ECO, signed off by its own run
[[macro]]
name = "llc_bank"
lef = "$bank_views/llc_bank.lef"
gds = "build/eco/llc_bank/final.gds"
report = "build/eco/llc_bank/signoff/report.json"
lib = { slow = "$bank_views/llc_bank_slow.lib", fast = "$bank_views/llc_bank_fast.lib", typical = "$bank_views/llc_bank_typical.lib" }

# Fixed AXI burst fields and the request address below the word
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wstrb"]
reason = "every burst is a whole line of four 16-byte INCR beats with every byte written (interface specification, section AXI manager)"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[32]", "req_addr[33]", "req_addr[34]", "req_addr[64]", "req_addr[65]", "req_addr[66]", "req_addr[96]", "req_addr[97]", "req_addr[98]", "req_addr[128]", "req_addr[129]", "req_addr[130]", "req_addr[160]", "req_addr[161]", "req_addr[162]", "req_addr[192]", "req_addr[193]", "req_addr[194]", "req_addr[224]", "req_addr[225]", "req_addr[226]"]
reason = "a request is a 64-bit access at an 8-byte-aligned address, so req_addr[2:0] of each port is ignored (interface specification, section Requests and responses)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.clear_request", "u_reset_control.clear_ack", "u_reset_control.mem_waiting"]
reason = "the request and acknowledge of the FIFO clear after a reset of one domain, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_*fifo.u_write_pointer.gray", "u_*fifo.u_read_pointer.gray"]
gated_by = ["u_reset_control.mem_state", "u_reset_control.core_run"]
reason = "Gray-coded FIFO pointers, one bit changing per step, bounded by the shorter period in the SDC; each synchronizer is held clear while its side does not run (core_run, or mem_state outside run and flush)"

[[crossing]]
scheme = "qualified"
from = ["u_write_response_fifo.storage", "u_refill_info_fifo.storage"]
reason = "FIFO words read only below the synchronized write pointer, written at least two cycles before"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
to = ["u_reset_control.u_core_reset_sync.sync_stage1", "u_reset_control.u_mem_reset_sync.sync_stage1"]
reason = "each reset pin enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_port[*].u_port.accept_read_q", "g_port[*].u_port.data_beat_pending", "g_port[*].u_port.queue_write_q", "g_port[*].u_port.ready_q", "g_port[*].u_port.u_queue.u_macro", "g_port[*].u_port.u_wdata_gate.u_icg"]
reason = "the pin holds req_ready low at once (interface specification, section Requests and responses), so it gates the accept of each port. A capture that its fall upsets is cleared by the registered core reset within three cycles, and at its rise ready_q is still low, so nothing is accepted"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
