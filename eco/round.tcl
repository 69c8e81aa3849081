# Timing ECO round

source [file join [file dirname [info script]] corners.tcl]
set round $::env(ECO_ROUND)
set input $eco_dir/$::env(ECO_INPUT)
set output $eco_dir/round$round
set top_layer $::env(ECO_TOP_LAYER)
set started [clock seconds]

# Load the routed database and its parasitics at 900 MHz
load_eco $input.odb func
read_corner_spefs $input
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
report_corners "round $round, before"

# Report the worst paths and the electrical limits at both corners
proc report_worst {report} {
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $report
  report_checks -path_delay max -corner fast -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
report_worst $output.before.rpt

# Note each cell's master and place, and each signal net's pins
set block [ord::get_db_block]
proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Hold the clock tree from the root buffers to the leaves
# Clock roots are frozen for the ECO, so repair must not size, buffer or move
# any cell that drives a clock net.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 1
}
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] clock tree cells held"

# Decide what the round repairs
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_short [expr {[worst_slack -max] < $setup_margin}]
set hold_short [expr {[worst_slack -min] < $hold_margin}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %s the %.1f ps margin, hold %s the %.1f ps margin, %d slew, load or fanout violations" \
  [expr {$setup_short ? "below" : "within"}] $setup_margin [expr {$hold_short ? "below" : "within"}] $hold_margin $electrical]
set repairs [expr {$setup_short || $hold_short || $electrical}]

# Count the cells that differ from the start of the round
proc changed_cells {cells_before} {
  set added {}
  set resized {}
  set moved {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $inst
    } else {
      lappend kept $name
    }
  }
  set removed [expr {[dict size $cells_before] - [llength $kept] - [llength $resized] - [llength $moved]}]
  return [list $added $resized $moved $removed]
}

if {$repairs} {
  # Free the rows and open an incremental route
  remove_fillers
  global_route -start_incremental

  # Repair slew, load and fanout first, then setup at its cause, then hold
  # The last gasp of setup repair may touch the clock tree, which is frozen.
  if {$electrical} {
    repair_design_with_scan_enable
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  report_corners "round $round, repaired"

  # Keep the SLVT share and the ECO's share within their limits
  check_vt_mix 35.0
  lassign [changed_cells $cells_before] added resized moved removed
  set share [expr {100.0 * ([llength $added] + [llength $resized] + [llength $moved] + $removed) / [dict size $cells_before]}]
  puts [format "ECO: %d added, %d resized, %d moved, %d removed by repair, %.2f%% of %d cells" \
    [llength $added] [llength $resized] [llength $moved] $removed $share [dict size $cells_before]]
  if {$share > $::env(ECO_CHANGED_LIMIT_PCT)} {
    error "the round changes [format %.2f $share]% of the cells, over $::env(ECO_CHANGED_LIMIT_PCT)%"
  }

  # Legalize the new and resized cells with every other cell locked
  set locked {}
  set free [concat $added $resized $moved]
  foreach inst [$block getInsts] {
    if {$inst in $free || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Drop the wires of nets whose pins changed or moved
  set touched {}
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"

  # Route the touched nets globally, then in detail
  global_route -end_incremental -congestion_report_file $output.congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $output.route_drc.rpt -verbose 1

  # Fill the rows again and join the new cells to the grid
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
} else {
  puts "ECO: every path meets its margin, so the round changes no cell"
}

# Release the clock tree
foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 0
}

# Check placement, wiring, supplies, the router's rules and the Vt mix
check_placement
set wiring_faults [count_wiring_faults]
puts "Wiring: $wiring_faults faults by metal"
check_antennas
check_supplies {VDD VSS}
check_routing_rules $output.drc.rpt
set channel [open $output.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Routing: $markers rule violations left, see $output.drc.rpt"
if {$markers} {
  error "the round leaves $markers routing rule violations"
}
check_macros
check_vt_mix 35.0
lassign [changed_cells $cells_before] added resized moved removed
puts [format "ECO: round %s, %d added, %d resized, %d moved, %d removed" $round [llength $added] [llength $resized] [llength $moved] $removed]

# Save the round ahead of extraction
# Extraction drops the router's patches, so the layout is written first.
write_verilog $output.v
write_db $output.odb
write_def $output.def
puts "Saved round $round in $eco_dir"

# Extract, and report timing at both corners
write_corner_spefs $output
read_corner_spefs $output
report_corners "round $round, after"
report_worst $output.after.rpt
puts [format "ECO: round %s took %d s" $round [expr {[clock seconds] - $started}]]
