# Top-level constraints

# Mode and periods
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {[info exists core_period]} {
  set core_period_ps $core_period
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period_ps $::env(CORE_PERIOD)
} else {
  set core_period_ps 1149
}
set mem_period_ps 1250
if {$sdc_mode eq "shift"} {
  set core_period_ps 10000
  set mem_period_ps 10000
}

# core_clk (requester ports, banks, scheduler)
# Round the 3% setup uncertainty up to 0.1 ps, so 1149 ps gives 34.5 ps
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period_ps - 1e-6) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mem_clk (AXI side)
create_clock -name mem_clk -period $mem_period_ps [get_ports mem_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $mem_period_ps - 1e-6) / 10.0}] [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# Hold scan_en for the mode
if {$sdc_mode eq "shift"} {
  # Hold scan_en high in shift mode, which selects every scan input and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_en low in functional mode, so scan inputs and gate test enables are idle
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the register files by 10% because their views are typical only
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_load 5 [all_outputs]
if {![info exists sdc_for_views] || !$sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
source /opt/signoff/sdc.tcl
# Flat timing names its own reference registers among the top's, because
# there the banks' registers would join the mean
if {[info exists port_reference_pin]} {
  set core_edge [list -clock core_clk -reference_pin [get_pins $port_reference_pin(core_clk)]]
  set mem_edge [list -clock mem_clk -reference_pin [get_pins $port_reference_pin(mem_clk)]]
} else {
  set core_edge [at_mean_arrival core_clk]
  set mem_edge [at_mean_arrival mem_clk]
}

# Requester ports
set requester_inputs [get_ports {req_valid* req_write* req_addr* req_wdata* req_wstrb* req_tag*}]
set requester_outputs [get_ports {req_ready* rsp_valid* rsp_error* rsp_data* rsp_tag*}]
set requester_budget_ps [expr {$sdc_mode eq "shift" ? 0.20 * $core_period_ps : 500}]
set_input_delay {*}$core_edge -max $requester_budget_ps $requester_inputs
set_input_delay {*}$core_edge -min 0 $requester_inputs
set_output_delay {*}$core_edge -max $requester_budget_ps $requester_outputs
set_output_delay {*}$core_edge -min 0 $requester_outputs

# AXI manager port
set axi_budget_ps [expr {$sdc_mode eq "shift" ? 0.20 * $mem_period_ps : 450}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$mem_edge -max $axi_budget_ps $axi_inputs
set_input_delay {*}$mem_edge -min 0 $axi_inputs
set_output_delay {*}$mem_edge -max $axi_budget_ps $axi_outputs
set_output_delay {*}$mem_edge -min 0 $axi_outputs

# Scan ports
# Bit 4 is the mem_clk chain, and the others run on core_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core_edge -max [expr {0.20 * $core_period_ps}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.20 * $core_period_ps}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$mem_edge -max [expr {0.20 * $mem_period_ps}] [get_ports {scan_in[4]}]
set_input_delay {*}$mem_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$mem_edge -max [expr {0.20 * $mem_period_ps}] [get_ports {scan_out[4]}]
set_output_delay {*}$mem_edge -min 0 [get_ports {scan_out[4]}]

# Reset pins
# The pins are asynchronous. Each is bounded by one period, without a hold
# check, to its synchronizer and to the ports that it holds low directly.
# Their zero input delay is on the ideal clock, because a delay at the mean
# clock arrival would count the tree's latency at the input while the bound
# ignores it at the output, which cost req_ready about 530 ps.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mem_clk 0 [get_ports mem_rst_n]
# Bound core_rst_n to its synchronizer and to req_ready
set_max_delay -ignore_clock_latency $core_period_ps -from [get_ports core_rst_n]
# Drop the hold check of core_rst_n, which is asynchronous at the pin
set_false_path -hold -from [get_ports core_rst_n]
# Bound mem_rst_n to its synchronizer and to the AXI VALIDs and READYs
set_max_delay -ignore_clock_latency $mem_period_ps -from [get_ports mem_rst_n]
# Drop the hold check of mem_rst_n, which is asynchronous at the pin
set_false_path -hold -from [get_ports mem_rst_n]

# Clock-domain crossings
# core_clk and mem_clk are asynchronous. Every path between them enters a
# synchronizer or is FIFO data qualified by a synchronized pointer. Each
# direction is bounded by the shorter period, so Gray-coded pointer bits stay
# within one sampling edge of each other.
set crossing_bound_ps [expr {min($core_period_ps, $mem_period_ps)}]
# Bound the core-to-mem crossings by the shorter period
set_max_delay -ignore_clock_latency $crossing_bound_ps -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Drop their hold checks, since the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Bound the mem-to-core crossings by the shorter period
set_max_delay -ignore_clock_latency $crossing_bound_ps -from [get_clocks mem_clk] -to [get_clocks core_clk]
# Drop their hold checks, since the clocks have no phase relation
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
