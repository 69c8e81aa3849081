# Top-level placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/groups.tcl
load_stage ordesa_llc floorplan

# Keep the scheduler and the core side of the FIFOs in the south strip
place_in_region memory_core $memory_core_box [memory_core_cells]

# Keep u_bank0's and u_bank3's crossbar registers above u_bank0
place_in_region port_side $port_side_box [port_side_cells {0 3}]

# Split the fill data for u_bank3 and u_bank0 under u_bank3
set fill_buffers [split_bank_inputs fill_* u_bank3 u_bank0 BUFx12f_ASAP7_75t_R [lindex $fill_split_box 3]]
place_in_region fill_split $fill_split_box $fill_buffers
set_dont_touch [get_cells [lmap buffer $fill_buffers { $buffer getName }]]

# Place globally
# The routing layers are set first, because the placer estimates congestion from them.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60
move_off_banks $macro_halo

# Stitch the scan chains by location
# The top's own flops form four core_clk chains and one mem_clk chain. The
# banks' chains pass through on scan_in and scan_out bits 5 to 20.
stitch_scan_chains [list \
  [list core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  [list mem_clk {scan_in[4]} {scan_out[4]}]] \
  $results/scan_chains.rpt

# Give each net across a bank one strong driver
set crossings [hold_bank_crossings BUFx24_ASAP7_75t_R]

# Buffer high fan-out nets such as scan_en and the reset tree
estimate_parasitics -placement
repair_design_with_scan_enable

# Size and buffer the late paths, then legalize
repair_timing -setup
move_off_banks $macro_halo
detailed_placement
check_placement
unset_dont_touch [get_nets $crossings]
unset_dont_touch [get_cells [lmap buffer $fill_buffers { $buffer getName }]]

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing_report $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
puts [format "Timing: period %s ps, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $::env(CORE_PERIOD) [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Check the result
check_constrained $results/place_unconstrained.rpt
check_macros
check_supplies {VDD VSS}
write_verilog $results/place.v
save_stage place
