# Shared flow procedures

# Read the layout tool's hooks, where the build names them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Read the kit's views at one corner (SS, TT or FF), three Vt flavours
proc read_kit_views {macros {corner SS}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt_tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Load the netlist, or the previous stage's database, with the constraints
proc load_stage {top previous} {
  if {$previous eq ""} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
  } else {
    read_db $::env(FLOW_RESULTS)/$previous.odb
  }
  set ::core_period $::env(CORE_PERIOD)
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Save a stage as a database and a DEF
proc save_stage {stage} {
  write_db $::env(FLOW_RESULTS)/$stage.odb
  write_def $::env(FLOW_RESULTS)/$stage.def
  puts "Saved $stage in $::env(FLOW_RESULTS)"
}

# Find instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Names of ports that match patterns, in bit order, each once
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap p [get_ports $pattern] { get_full_name $p }]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

# Repair slew, load and fanout with scan_en free
# The SDC holds scan_en at 0 in the functional mode, and the timer takes no
# slew on a constant net, so the scan enable's tree kept a slow leaf, which
# sign-off measured at 364 ps (top) and 392 ps (bank) against 320 ps at the
# slow corner.
proc repair_design_with_scan_enable {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Write the mean clock latency of a clock's registers, macros left out, in ps
# It is taken with no slew at the clock port, as in the timing views.
proc write_register_latency {clock file view} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  if {![llength $arrivals]} {
    error "no register of $clock found"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set channel [open $file w]
  puts $channel "# Mean $clock latency of the registers in ps, no port slew, written by the view stage"
  puts $channel [format "%s_registers %d" $clock [llength $arrivals]]
  puts $channel [format "%s_mean_ps %.1f" $clock $mean]
  close $channel
  puts [format "Timing: %s view, %d %s registers, mean clock latency %.1f ps" $view [llength $arrivals] $clock $mean]
}
