# Top-level two-corner setup

set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/scan.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set top_macros {fakeregfile_64x64 fakeregfile_128x64}
set_thread_count 4

# Read the slow and fast views, the bank's timing views among them
# Setup is repaired at the slow corner and hold at the fast one, where the
# register files' typical-only hold of 50 ps meets fast flops.
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $top_macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BANK_LEF)
foreach corner {slow fast} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro $top_macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  read_liberty -corner $corner $::env(BANK_VIEWS)/llc_bank_$corner.lib
}

# Report setup and hold at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "Timing: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Report each clock's skew and latency at both corners, to the log and a file
proc report_trees {report} {
  foreach clock {core_clk mem_clk} {
    foreach corner {slow fast} {
      puts "Clock $clock, $corner corner"
      report_clock_skew -clock $clock -corner $corner
      report_clock_latency -clock $clock -corner $corner
      report_clock_skew -clock $clock -corner $corner >> $report
      report_clock_latency -clock $clock -corner $corner >> $report
    }
  }
}

# Fail on timing gaps other than input ports that drive nothing
# The request address bits below the word offset are ignored by the design, so
# their ports have no load, and after the tree the timer lists them as
# unconstrained endpoints.
proc check_constrained_top {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set block [ord::get_db_block]
  set unloaded 0
  set gaps {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      incr unloaded
      continue
    }
    lappend gaps $line
  }
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "timing constraints leave gaps, see $report"
  }
  puts "Constraints: every endpoint, register and port is timed, but $unloaded unloaded input ports"
}

# Report the spread of clock arrival at a clock's own registers, macros left out
# The tool's skew report counts the register files' and banks' clock pins too.
proc report_register_latency {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals $late
    }
  }
  set count [llength $arrivals]
  if {!$count} {
    error "no register of $clock has an arrival at the $corner corner"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "Clock: %s, %s corner, %d registers, latency mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
    $clock $corner $count $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}

# Late arrival of a pin's rising clock edge at one corner, in ps
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin: $text"
  }
  return $late
}

# Mean clock latency of a bank's registers at a given slew on its clock pin, in ps
# The bank's view stage writes the mean with no port slew. The slew adds what
# the middle of the view's clock tree arcs adds between no slew and this one.
proc bank_register_latency {views corner slew} {
  set channel [open $views/llc_bank_$corner.latency]
  set text [read $channel]
  close $channel
  if {![regexp -line {^core_clk_mean_ps ([-0-9.]+)$} $text -> mean]} {
    error "no core_clk_mean_ps in $views/llc_bank_$corner.latency"
  }
  set channel [open $views/llc_bank_$corner.lib]
  set text [read $channel]
  close $channel
  set middle {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(([A-Za-z0-9_]+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]} {
      error "no $kind arc in $views/llc_bank_$corner.lib"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
      error "no index of $template in $views/llc_bank_$corner.lib"
    }
    lappend middle [table_at [split $index ,] [split $values ,] $slew]
    lappend middle [table_at [split $index ,] [split $values ,] 0.0]
  }
  lassign $middle min_at_slew min_at_zero max_at_slew max_at_zero
  return [expr {$mean + (($min_at_slew + $max_at_slew) - ($min_at_zero + $max_at_zero)) / 2.0}]
}

# Interpolate a one-dimensional table, holding its end values outside the index
proc table_at {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Offset of a bank's registers from the top registers' mean at the slow corner, in ps
proc bank_offset {name top_mean} {
  set pin [get_pins $name/core_clk]
  set slew [get_property $pin slew_max_rise]
  set latency [bank_register_latency $::env(BANK_VIEWS) slow $slew]
  return [expr {[clock_arrival core_clk $name/core_clk slow] + $latency - $top_mean}]
}

# Bring a bank nearer the top's mean by the flavours of its delay buffers
# Each buffer in turn takes the RVT, LVT or SLVT flavour that leaves the bank
# nearest the mean. A swap keeps the cell's size, place and pins, so it needs
# no new placement, routing or extraction. Returns the offset left.
proc trim_bank_delay {name top_mean} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $name] findITerm core_clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match bank_clock_delay* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set offset [bank_offset $name $top_mean]
  foreach buffer $chain {
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    foreach flavour {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
      set before [$buffer getMaster]
      if {[$before getName] eq $flavour} continue
      $buffer swapMaster [[ord::get_db] findMaster $flavour]
      set trimmed [bank_offset $name $top_mean]
      if {abs($trimmed) < abs($offset)} {
        set offset $trimmed
      } else {
        $buffer swapMaster $before
      }
    }
    $buffer setDoNotTouch $kept
  }
  puts [format "Clock: %s registers centred %+.1f ps from the top's mean, behind %s" $name $offset \
    [join [lmap buffer $chain {[$buffer getMaster] getName}] ", "]]
  return $offset
}
