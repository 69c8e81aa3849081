# Top-level clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/groups.tcl
load_stage ordesa_llc place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Buffer each switching port that meets logic or a register directly
# The buffers are kept out of later repairs, so that each port keeps one.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {core_clk mem_clk scan_en} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
# the trunks are routed on M4 to M7.
set_wire_rc -clock -layer M5

# Take the register files' clock pins off their clock nets
# The tree builder would put them on one macro tree with the banks, clocked
# apart from the registers. They go back on the register tree once it is
# built. The banks stay on the tree, which allows for their insertion delay.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $top_macros} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock [clock_root $iterm]
    if {$clock eq ""} {
      error "no clock port found for [$inst getName]/$pin"
    }
    lappend sram_clocks $iterm $clock
    $iterm disconnect
  }
}
puts "Clock: [expr {[llength $sram_clocks] / 2}] register-file clock pins set aside"

# Build both register trees
build_clock_tree 30 -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -apply_ndr root_only

# Hang each register-file clock pin on the nearest leaf of its own clock's tree
# The registers that share a register file's clock net can stand far from it,
# so the leaf is chosen by its buffer's place.
set leaf_drivers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [[$output getNet] getName] -> clock]} {
    dict lappend leaf_drivers $clock $inst
  }
}
set macro_pins {}
set macro_drivers {}
set leaf_distance {}
foreach {iterm clock} $sram_clocks {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance 1e12
  foreach driver [dict get $leaf_drivers $clock] {
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set leaf [[$best findITerm Y] getNet]
  $iterm connect $leaf
  puts [format "Clock: %s/%s on %s (%.1f um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf getName] [expr {$best_distance / double($dbu)}]]
  dict lappend macro_pins [$leaf getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $leaf_distance [$leaf getName]] || $best_distance > [dict get $leaf_distance [$leaf getName]]} {
    dict set leaf_distance [$leaf getName] $best_distance
  }
  dict set macro_drivers [$leaf getName] $best
}

# Drive the register files' clock pins through a strong buffer beside them
# Each pin loads its leaf with 25 fF, which slows the edge at every register
# of the leaf. Pins over 25 um from the leaf's driver get a second buffer
# halfway, because the core side of the FIFO pairs stands about 100 um from
# the nearest core_clk leaf.
foreach {leaf_name pins} $macro_pins {
  set driver_box [[dict get $macro_drivers $leaf_name] getBBox]
  set pin_x 0.0
  set pin_y 0.0
  foreach pin $pins {
    set box [[$block findITerm $pin] getBBox]
    set pin_x [expr {$pin_x + double([$box xCenter]) / $dbu / [llength $pins]}]
    set pin_y [expr {$pin_y + double([$box yCenter]) / $dbu / [llength $pins]}]
  }
  set near_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location [list $pin_x $pin_y] -buffer_name clock_macro -net_name clock_macro_net]
  if {[dict get $leaf_distance $leaf_name] > 25 * $dbu} {
    set half_x [expr {($pin_x + double([$driver_box xCenter]) / $dbu) / 2.0}]
    set half_y [expr {($pin_y + double([$driver_box yCenter]) / $dbu) / 2.0}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [get_full_name $near_buffer]/A] \
      -location [list $half_x $half_y] -buffer_name clock_macro -net_name clock_macro_net
  }
}
puts "Clock: register-file clock pins hang on [dict size $macro_pins] leaves, each through its own buffer"
detailed_placement
rebalance_clock_tree 30
estimate_parasitics -placement

# Delay each bank's clock pin until its registers centre on the top's
# The tree gives the four bank pins about one arrival, which left the banks'
# registers up to 170 ps before the top's. Each step puts one more buffer in
# front of a bank's pin, legalizes it and measures again at the slow corner,
# until the bank's registers come at or after the top's mean. The channel at
# u_bank0's pin is full, and there the legalizer moved the chain 30 um away,
# which a measurement before legalizing missed by 25 ps.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_mean [report_register_latency core_clk slow]
set bank_delay_buffers {}
foreach bank [instances_of llc_bank] {
  set name [$bank getName]
  set box [[$bank findITerm core_clk] getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set chain {}
  while {[set offset [bank_offset $name $top_mean]] < 0.0 && [llength $chain] < 12} {
    lappend chain [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/core_clk] \
      -location $location -buffer_name bank_clock_delay -net_name bank_clock_delay_net]
    detailed_placement
    estimate_parasitics -placement
  }

  # Trim the chain by the flavours of its buffers
  # One buffer is 25 to 35 ps, so the bank stops up to that much late.
  trim_bank_delay $name $top_mean
  lappend bank_delay_buffers {*}$chain
}
if {[llength $bank_delay_buffers]} {
  set_dont_touch $bank_delay_buffers
}

# Read the port constraints again against the built tree
# The SDC's port delays count from the registers' mean clock arrival, which
# only exists once the tree is built.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "tree built"

# Hold the nets that cross a bank on their strong drivers during repair
# Repair would otherwise split a crossing through the rows beside the bank,
# and send the net along the channels, as at placement.
set crossings [hold_bank_crossings BUFx24_ASAP7_75t_R]
set fill_buffers [get_cells fill_split*]
set_dont_touch $fill_buffers

# Repair setup, then hold with margin
repair_design_with_scan_enable
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
move_off_banks $macro_halo
detailed_placement
check_placement
unset_dont_touch [get_nets $crossings]
unset_dont_touch $fill_buffers

# Report the trees and timing at both corners
# The skew with internal latency counts the banks' registers through their views.
estimate_parasitics -placement
set timing_report $results/cts_timing.rpt
set tree_report $results/cts_clock.rpt
file delete $tree_report
report_trees $tree_report
report_clock_skew -include_internal_latency >> $tree_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $timing_report
report_corners "tree repaired"
foreach clock {core_clk mem_clk} {
  foreach corner {slow fast} {
    report_register_latency $clock $corner
  }
}

check_constrained_top $results/cts_unconstrained.rpt
check_macros
check_vt_mix 35.0
save_stage cts
