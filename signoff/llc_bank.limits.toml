# Ordesa-LLC bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                   # ceiling: twice the bank's estimate of 23,000

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% per rail; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.149               # 870 MHz at netlist freeze
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_32x46 = 0.8

# outline at RTL freeze: 53% starting utilization, die 119.664 x 177.930 um
[[goal]]
figure = "die_area_um2"
max = 21300
