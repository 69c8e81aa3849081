# Top-level finish

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage ordesa_llc route
set_propagated_clock [all_clocks]

# Drop the placement regions
# They only guided placement. The DEF writes them as fences, and repair
# buffers that stand inside one then read back as misplaced.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Fill every row
# Fillers alone, because decap cells added after routing can break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check wiring, antennas, supplies and the router's rules
set wiring_faults [count_wiring_faults]
puts "Wiring: $wiring_faults faults by metal"
check_antennas
check_supplies {VDD VSS}
check_routing_rules $results/final_drc.rpt
set channel [open $results/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Routing: $markers rule violations left, see $results/final_drc.rpt"
check_macros
check_vt_mix 35.0

# Save the database and the netlist ahead of extraction
# Extraction drops the router's patches, so the layout is written first.
write_verilog $results/final.v
save_stage final

# Report extracted timing at both corners
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set timing_report $results/final_timing.rpt
set tree_report $results/final_clock.rpt
file delete $tree_report
report_trees $tree_report
report_clock_skew -include_internal_latency >> $tree_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_corners final
foreach clock {core_clk mem_clk} {
  foreach corner {slow fast} {
    set mean($clock,$corner) [report_register_latency $clock $corner]
  }
}

# Report each bank's registers against the top's mean
# The offset adds the bank's own mean latency, at the slew on its pin, to the
# arrival there. Flat timing gives the same figure from both layouts.
foreach bank [instances_of llc_bank] {
  puts [format "Clock: %s registers %+.1f ps from the top's mean at the slow corner" [$bank getName] \
    [bank_offset [$bank getName] $mean(core_clk,slow)]]
}
