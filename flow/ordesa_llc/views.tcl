# Top views from the routed layout

# One corner a session, so each view holds only its own corner's delays.
set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/common.tcl
set corner_name $::env(VIEW_NAME)
set views_dir $::env(VIEWS_DIR)
set_thread_count 4
read_kit_views {fakeregfile_64x64 fakeregfile_128x64} $::env(FLOW_CORNER)
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_VIEWS)/llc_bank_$corner_name.lib
read_db $::env(FLOW_RESULTS)/final.odb

# Read the constraints against the built tree, without the port driver
set sdc_for_views 1
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_RESULTS)/final.spef
puts [format "Timing: %s view, setup WNS %.1f ps, hold WNS %.1f ps" $corner_name [worst_slack -max] [worst_slack -min]]

# Write the timing view and, once, the LEF, netlist and constraints
write_timing_model -library_name ordesa_llc_$corner_name $views_dir/ordesa_llc_$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ordesa_llc.lef
  write_sdc $views_dir/ordesa_llc.sdc
}
puts "Saved ordesa_llc_$corner_name.lib from final"
