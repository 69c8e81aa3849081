# Bank routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl
set top llc_bank
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set_thread_count 8

# Read the slow and fast views
set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach corner {slow fast} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Load the tree stage with its port constraints
set ::clock_tree_built 1
load_stage $top cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_wire_rc -clock -layer M5

# Route globally on M2 to M6, clocks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(FLOW_RESULTS)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "Timing: global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair on the global routes
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_RESULTS)/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "Timing: global route repaired, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
check_antennas

# Stop ahead of detailed routing on a clock missed by more than 2%
# Detailed routing wins back some setup, never that much.
if {[worst_slack -max] < -0.02 * $::env(CORE_PERIOD)} {
  write_db $::env(FLOW_RESULTS)/grt.odb
  error "setup misses by [format %.1f [worst_slack -max]] ps at global route; detailed routing not started"
}

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(FLOW_RESULTS)/route_drc.rpt -verbose 1
check_antennas

# Repair timing on extracted wires
repair_routed 2 5 10 [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M6]
foreach corner {slow fast} {
  puts [format "Timing: routed, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

check_placement
check_vt_mix 35.0
report_utilization
save_stage route
