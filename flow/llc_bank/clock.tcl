# Bank clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl
set top llc_bank
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set_thread_count 4

# Read the slow and fast views
# Hold is repaired at the fast corner, where fast flops meet the SRAMs'
# typical-only hold of 50 ps.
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
load_stage $top place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_routing_layers -signal M2-M6 -clock M4-M6

# Buffer each switching port that meets logic or a register directly
# Repairs leave a gate, or a scan flop whose output also feeds logic, right
# at some ports. The buffers are kept out of later repairs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {core_clk scan_en} || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location $location -buffer_name port_buffer -net_name port_net]
  } else {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
      -location $location -buffer_name port_buffer -net_name port_net]
  }
}
set_dont_touch $port_buffers
detailed_placement
puts "Ports: [llength $port_buffers] port buffers inserted"

# Price clock wires as M5
# The platform's clock value (51 ohm/um) is that of the lower layers, and
# the trunks are routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the nine SRAMs a macro tree of their own,
# clocked well apart from the registers. They go back on the register tree
# once it is built.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Note the registers on each SRAM's own clock net, ahead of any clock gate
set registers {}
foreach {iterm net} $sram_clocks {
  if {[dict exists $registers [$net getName]]} continue
  dict set registers [$net getName] {}
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      dict lappend registers [$net getName] [$sink getInst]
    }
  }
}
puts "Clock: [expr {[llength $sram_clocks] / 2}] SRAM clock pins set aside"

# Build the register tree
build_clock_tree 30 -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -apply_ndr root_only

# Hang each SRAM on the leaf net of the ungated register nearest its clock pin
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {iterm old_net} $sram_clocks {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance 1e12
  foreach register [dict get $registers [$old_net getName]] {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  set leaf [[$best findITerm CLK] getNet]

  # Drive the SRAM through a buffer of its own, just outside its halo
  # Straight on the leaf, the pin's wire took that leaf's registers over the
  # 60 ps clock slew limit at the typical corner.
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$x < [$macro_box xCenter] ? -1 : 1}]
  set sram_name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_buffer_master "${sram_name}_clock_buffer"]
  set sram_net [odb::dbNet_create [ord::get_db_block] "${sram_name}_clock"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {$x + $side * 3000}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/clk on %s through %s, beside %s (%.1f um)" $sram_name [$leaf getName] \
    [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
rebalance_clock_tree 30
estimate_parasitics -placement
report_clock_skew

# Read the port constraints again against the built tree
# The SDC's port delays count from the registers' mean clock arrival, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Timing: tree built, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair setup, then hold with margin
# The margin covers the 4 to 6 ps that flat timing at the top reads worse
# than the block alone, and the step from estimates to extraction.
repair_design_with_scan_enable
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Report the tree and timing at both corners
estimate_parasitics -placement
set timing_report $::env(FLOW_RESULTS)/cts_timing.rpt
report_clock_skew > $timing_report
report_clock_latency >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
foreach corner {slow fast} {
  puts [format "Timing: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

check_constrained $::env(FLOW_RESULTS)/cts_unconstrained.rpt
check_vt_mix 35.0
report_utilization
save_stage cts
