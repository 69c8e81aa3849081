create_clock -name core_clk -period 1149.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 34.5000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
