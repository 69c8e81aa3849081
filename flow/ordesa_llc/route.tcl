# Top-level routing

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/congestion.tcl
source [file dirname [info script]]/groups.tcl

# Load the tree stage with its port constraints
set ::clock_tree_built 1
load_stage ordesa_llc cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_wire_rc -clock -layer M5

# Route globally on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $results/route_stage.guide \
  -congestion_report_file $results/route_congestion.rpt \
  -allow_congestion -verbose
report_region_congestion $results/route_stage.guide $results/route_congestion.rpt $results/route_regions.rpt \
  $regions {M2 M3 M4 M5 M6 M7} 0.25

# Stop on overflow that detailed routing cannot absorb
# Spots of one or two tracks against the reserve are left to the router.
proc check_overflow {report limit} {
  set overflow 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {usage:(\d+)} $line -> usage] && [regexp {capacity:(\d+)} $line -> capacity]} {
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $channel
  puts "Congestion: $overflow tracks of overflow in all"
  if {$overflow > $limit} {
    write_db $::results/route_grt.odb
    error "global route overflows by $overflow tracks; detailed routing not started"
  }
}
check_overflow $results/route_congestion.rpt 500

estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global routes
# The nets that cross a bank are held on their strong drivers through the
# repairs. Repair would otherwise split a crossing through the rows beside
# the bank, and send the net along the channel between u_bank0 and u_bank3.
global_route -start_incremental
set crossings [hold_bank_crossings BUFx24_ASAP7_75t_R]
set fill_buffers [get_cells fill_split*]
set_dont_touch $fill_buffers

# Keep slew margin ahead of detailed routing
# Sign-off's extraction read 355 ps on a scan input and 326 ps on a repair
# buffer whose nets the router's estimate had put under 320 ps.
repair_design_with_scan_enable -slew_margin 15
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
repair_design_with_scan_enable -slew_margin 15
move_off_banks $macro_halo
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repaired.rpt
check_overflow $results/route_congestion_repaired.rpt 500
estimate_parasitics -global_routing
report_corners "global route repaired"

# Repair antennas ahead of detailed routing
repair_antennas
check_antennas

# Route in detail
# The limit keeps a route that does not close from holding the run; the
# violations left are then reported.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/route_drc.rpt -droute_time_limit 1800 -verbose 1
check_antennas

# Repair timing on extracted wires
repair_routed 2 5 10 [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M7]
report_corners routed

# Trim the banks' clock delay on the extracted wires
# The clock stage centres each bank on placement's wire estimate, and the
# routed trunks moved the banks by up to 11 ps from it, u_bank3's long trunk
# most. Global routing's estimate put the registers 60 ps late, so the trim
# waits for extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set top_mean [report_register_latency core_clk slow]
foreach bank [instances_of llc_bank] {
  trim_bank_delay [$bank getName] $top_mean
}
report_corners "banks' clock trimmed"
unset_dont_touch [get_nets $crossings]
unset_dont_touch $fill_buffers

check_placement
check_vt_mix 35.0
save_stage route
