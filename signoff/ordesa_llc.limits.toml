# Ordesa-LLC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                   # ceiling: twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0               # the top's share of 3% per rail; the bank partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.149               # 870 MHz at netlist freeze
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 1.25                # 800 MHz, asynchronous, AXI side
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# ports
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.6

# read-hit bound and sustained bank throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_max_hit_latency"
max = 10

[[goal]]
figure = "bench_accesses_per_kcycle"
min = 3900

# outline at RTL freeze: the L's bounding box, 381.186 x 527.850 um
[[goal]]
figure = "die_area_um2"
max = 201300
