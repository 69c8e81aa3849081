create_clock -name core_clk -period 1149 [get_ports core_clk]
