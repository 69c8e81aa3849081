# Hand-off constraints of one mode

source [file join [file dirname [file normalize [info script]]] lib common.tcl]
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set platform $::env(PLATFORM_DIR)
set corners {slow typical fast}
set_thread_count $::env(HANDOFF_THREADS)

# Name the level's macros
if {$level eq "llc_bank"} {
  set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
} else {
  set macros {fakeregfile_64x64 fakeregfile_128x64}
}

# Read the views of every corner, at the top with the bank's hand-off views
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ordesa_llc"} {
  read_lef $::env(BANK_VIEWS)/llc_bank.lef
}
foreach corner $corners process {SS TT FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "ordesa_llc"} {
    read_liberty -corner $corner $::env(BANK_VIEWS)/llc_bank_$corner.lib
  }
}
read_db $::env(HANDOFF_DB)

# Read the handed-off parasitics ahead of the constraints
# The port delays count from a register near the mean clock arrival, which
# the SDC picks as it is read, so the routed wires must be timed by then.
foreach corner $corners {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "Constraints: %s, %s, core_clk period %.1f ps" $level [file tail $::env(HANDOFF_SDC)] \
  [get_property [get_clocks core_clk] period]]

# Write them as read
write_sdc $::env(HANDOFF_OUT)

# Take the library name off the port drivers
# The writer names the slow corner's library, which a session of another
# corner lacks. Without it each corner finds its own BUFx4_ASAP7_75t_R, as
# with the source SDC.
set channel [open $::env(HANDOFF_OUT)]
set written [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $written {\1} written]
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel $written
close $channel
puts "Constraints: $drivers port drivers left to each corner's library"

# Fail when no port delay counts from the tree
# Without the tree the SDC falls back to the ideal clock edge, which is not
# the constraint that sign-off reads.
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $written]
if {!$referenced} {
  error "no port delay in $::env(HANDOFF_OUT) has a reference pin"
}
puts "Constraints: $referenced port delays count from a register of the tree"
puts "Saved $::env(HANDOFF_OUT)"
