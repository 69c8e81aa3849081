create_clock -name mem_clk -period 1250.0000 [get_ports {mem_clk}]
set_clock_uncertainty -setup 37.5000 mem_clk
