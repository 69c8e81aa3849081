# ECO setup at two corners

set eco_scripts [file normalize [file dirname [info script]]]
source $eco_scripts/../flow/lib/common.tcl
source $eco_scripts/../flow/lib/checks.tcl
set platform $::env(PLATFORM_DIR)
set level $::env(ECO_LEVEL)
set eco_dir $::env(ECO_DIR)
set_thread_count 4

# Name each level's macros
if {$level eq "llc_bank"} {
  set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
} else {
  set macros {fakeregfile_64x64 fakeregfile_128x64}
}

# Read the slow and fast views
# At the top the bank enters as its ECO views, each written with one corner loaded.
define_corners slow fast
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
  if {$level eq "ordesa_llc"} {
    read_liberty -corner $corner $::env(BANK_VIEWS)/llc_bank_$corner.lib
  }
}

# Load a database with the ECO constraints of a mode
proc load_eco {database mode} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::eco_scripts/$::level.$mode.sdc
  source $::platform/setRC.tcl
  set_propagated_clock [all_clocks]
}

# Read one SPEF a corner
proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Extract the routed wires and write one SPEF a corner
# The kit has one set of extraction rules, so both files hold the same values.
proc write_corner_spefs {prefix} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef ${prefix}_$corner.spef
  }
}

# Report setup and hold at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "Timing: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
