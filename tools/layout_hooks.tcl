# Layout tool hooks

# Commands and options of the place-and-route tool that OpenROAD lacks. The
# layout scripts call these procedures, so that a change of tool touches
# only this file.

# Build the register tree with a skew bound
proc build_clock_tree {max_skew_ps args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew_ps
}

# Rebalance the built tree to the skew bound
proc rebalance_clock_tree {max_skew_ps} {
  repair_clock_tree -max_skew $max_skew_ps
}

# Repair setup and hold on the routed database, rerouting what changed
proc repair_routed {rounds setup_margin_ps hold_margin_ps extract_args route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -extract_args $extract_args -route_args $route_args
}

# Count wiring faults (opens, shorts, dangling wires)
proc count_wiring_faults {} {
  return [check_wiring]
}

# Check the routed database against the router's rules into a report
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report
}
