# Bank placement

source [file join [file dirname [info script]] setup.tcl]
load_stage $top pdn
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Place globally
# The partition routes on M2 to M6, and the placer reads the layers for its
# congestion estimate. The density stays near the starting utilization so
# that the ECO at 900 MHz finds room for its 4% of instances.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the scan chains by location
stitch_scan_chains [list [list core_clk [port_names scan_in*] [port_names scan_out*]]] \
  $::env(FLOW_RESULTS)/scan_chains.rpt

# Buffer high fan-out nets such as scan_en
estimate_parasitics -placement
repair_design_with_scan_enable
puts [format "Timing: placed, setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Size and buffer the late paths, then legalize
repair_timing -setup
detailed_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing_report $::env(FLOW_RESULTS)/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 20 >> $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
puts [format "Timing: period %s ps, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $::env(CORE_PERIOD) [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Check the result
check_constrained $::env(FLOW_RESULTS)/place_unconstrained.rpt
check_macros
check_supplies {VDD VSS}
check_vt_mix 35.0
report_utilization
write_verilog $::env(FLOW_RESULTS)/place.v
save_stage place
