# Bank abstract

# One corner a session: with several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(ABSTRACT_STAGE)
set corner_name $::env(ABSTRACT_NAME)
read_db $::env(FLOW_RESULTS)/$stage.odb

# Read the constraints without the port driver
# write_timing_model would count the driving cell into every arc.
set sdc_for_views 1
set core_period $::env(CORE_PERIOD)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
}

# Write the registers' mean clock latency beside the view
write_register_latency core_clk $::env(FLOW_RESULTS)/llc_bank_$corner_name.latency $corner_name

# Write the timing view and, once, the LEF
write_timing_model -library_name llc_bank_$corner_name $::env(FLOW_RESULTS)/llc_bank_$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_RESULTS)/llc_bank.lef
}
puts "Saved llc_bank_$corner_name.lib from $stage"
