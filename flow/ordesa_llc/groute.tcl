# Top-level first global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/congestion.tcl
load_stage ordesa_llc place

# Route the signal nets
# Overflow is accepted here, because this route measures the band and the strips.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $results/route.guide \
  -congestion_report_file $results/congestion.rpt \
  -allow_congestion -verbose

# Report congestion in the band and the memory strips
report_region_congestion $results/route.guide $results/congestion.rpt $results/regions.rpt \
  $regions {M2 M3 M4 M5 M6 M7} 0.25

# Report timing on global-route parasitics
estimate_parasitics -global_routing
puts [format "Timing: period %s ps, setup WNS %.1f ps, TNS %.1f ps after global route" \
  $::env(CORE_PERIOD) [worst_slack -max] [total_negative_slack -max]]

save_stage groute
