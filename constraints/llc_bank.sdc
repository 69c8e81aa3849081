# Bank partition constraints

# Mode and period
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
if {$sdc_mode eq "shift"} {
  set core_period_ps 10000
}

# core_clk
# Round the 3% setup uncertainty up to 0.1 ps, so 1149 ps gives 34.5 ps
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period_ps - 1e-6) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# Derate the SRAMs by 10% because their views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_load 5 [all_outputs]
if {![info exists sdc_for_views] || !$sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets against the mean clock arrival
# Inputs reach a flop or an SRAM pin through one gate at most and outputs
# leave from flops, so the top gets 65% of the period. Shift mode gives 20%.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
if {$sdc_mode eq "shift"} {
  set port_budget_ps [expr {0.20 * $core_period_ps}]
} else {
  set port_budget_ps [expr {0.65 * $core_period_ps}]
}

# Top side, with reset, slot, request and configuration in and reports and responses out
set top_inputs [get_ports {core_rst_n slot_valid slot_owner* req_* cfg_way_mask* cfg_inject*}]
set top_outputs [get_ports {bank_ready hit_valid hit_owner* rsp_*}]
set_input_delay {*}$core_edge -max $port_budget_ps $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs
set_output_delay {*}$core_edge -max $port_budget_ps $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# Memory side, with grants, refill beats, write responses and abort in and offers and flits out
set memory_inputs [get_ports {mem_grant mem_grant_write mem_grant_owner* mem_abort fill_* wb_done_*}]
set memory_outputs [get_ports {miss_offer* wb_offer* mem_flit_valid mem_flit*}]
set_input_delay {*}$core_edge -max $port_budget_ps $memory_inputs
set_input_delay {*}$core_edge -min 0 $memory_inputs
set_output_delay {*}$core_edge -max $port_budget_ps $memory_outputs
set_output_delay {*}$core_edge -min 0 $memory_outputs

# Test ports
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max $port_budget_ps $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $port_budget_ps $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs
