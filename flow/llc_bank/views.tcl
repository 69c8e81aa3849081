# Bank views from the routed layout

# One corner a session, as for the placed abstract: with several corners
# loaded, the fast view would take the slow clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set corner_name $::env(VIEW_NAME)
set views_dir $::env(VIEWS_DIR)
read_db $::env(FLOW_RESULTS)/final.odb

# Read the constraints against the built tree, without the port driver
# write_timing_model would count the driving cell into every arc.
set sdc_for_views 1
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/llc_bank_$corner_name.spef
read_spef $views_dir/llc_bank_$corner_name.spef
puts [format "Timing: %s view, setup WNS %.1f ps, hold WNS %.1f ps" $corner_name [worst_slack -max] [worst_slack -min]]

# Write the registers' mean clock latency beside the view
# The view's clock tree arcs span the SRAMs' clock pins too, which come
# about 60 ps after the flops, so the top's tree centres the banks on this
# figure instead.
write_register_latency core_clk $views_dir/llc_bank_$corner_name.latency $corner_name

# Write the timing view and, once, the LEF
write_timing_model -library_name llc_bank_$corner_name $views_dir/llc_bank_$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/llc_bank.lef
}
puts "Saved llc_bank_$corner_name.lib from final"
