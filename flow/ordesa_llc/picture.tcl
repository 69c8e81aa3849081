# Top-level layout picture

set platform $::env(PLATFORM_DIR)
set results [file normalize $::env(FLOW_RESULTS)]

# Read the views and the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BANK_LEF)
set stage $::env(PICTURE_STAGE)
read_def $results/$stage.def

# Draw the cells, macros, banks, pins and wires, with the supply grid hidden
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/ordesa_llc_$stage.png
