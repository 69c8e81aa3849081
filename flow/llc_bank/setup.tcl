# Bank setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl

set top llc_bank
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set_thread_count 4
read_kit_views $macros [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
