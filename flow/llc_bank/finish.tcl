# Bank finish

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $top route
set_propagated_clock [all_clocks]

# Fill every row
# Fillers alone, because decap cells added after routing can break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check wiring, antennas and supplies
set wiring_faults [count_wiring_faults]
puts "Wiring: $wiring_faults faults by metal"
check_antennas
check_supplies {VDD VSS}
check_routing_rules $::env(FLOW_RESULTS)/final_drc.rpt
check_macros
check_vt_mix 35.0
report_utilization

# Save the database and the netlist ahead of extraction
# Extraction drops the router's patches, so the layout is written first.
write_verilog $::env(FLOW_RESULTS)/final.v
save_stage final

# Report extracted timing at the slow corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/final_slow.spef
read_spef $::env(FLOW_RESULTS)/final_slow.spef
set timing_report $::env(FLOW_RESULTS)/final_timing.rpt
report_clock_skew > $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: final, slow corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
