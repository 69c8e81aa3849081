# Synthesis script

# Read the run's settings
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set slvt_limit_pct 35.0
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, RVT first for the time unit, SRAM views last
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Bar cells that layout or scan can't take
# The kit's small xp cells have poor pin access, and DFFHQx4, the
# negative-edge flops and the set/reset flop have no scan twin. Scan flops
# are swapped in after the floorplan, and clock gates come from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Read the RTL, hardened blocks as black boxes
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$box_options {*}$sources

# Keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/$top.registers.txt

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_design_area

# Check the Vt mix
set total 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fake* $name] || $name in $blackboxes} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out_dir/vt_mix.rpt w]
puts $report [format "cells %d slvt %d slvt_pct %.1f limit_pct %.1f" $total $slvt $slvt_pct $slvt_limit_pct]
close $report
puts [format "Vt mix: %d of %d cells SLVT (%.1f%%, limit %.1f%%)" $slvt $total $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  error "SLVT share $slvt_pct% is over $slvt_limit_pct%"
}
