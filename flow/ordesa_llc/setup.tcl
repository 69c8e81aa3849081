# Top-level setup

set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/scan.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count 4

# Read the kit's views and the bank partition's abstract
read_kit_views {fakeregfile_64x64 fakeregfile_128x64}
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
